Models
======

The lane power handshake and the transmit pipeline are checked in Murphi with Rumur before their RTL is written. ``model/link_handshake.m`` holds the two ends of one link and the messages between them. ``model/tx_pipeline.m`` holds the top's lookup, credits and steering and two partitions' transmit paths, cycle by cycle. Both follow *Interface* as amended after the counterexamples below, and a model step that *Interface* does not define is an error in the model unless *Interface* says that the message is ignored.

Link handshake
--------------

Each end has the handshake state of *Interface* (own request, acknowledged peer request, own marker sent, peer marker received), its ``lane_pd_req`` per lane, its sequence counter and the memory of the last request it acknowledged. The PHY joins the ends lane by lane. A lane goes down when both ends request it and relocks when either end releases it, and an end that sees ``lane_relock_done`` rise while it still requests power-down releases its request. Each direction of the link is an in-order channel that records, for every flit, the lanes its words travel on. Any link control flit on it can be lost, which is how a CRC error looks to the power controller. Time-outs, the idle timer, the responder's break-even check, data arrivals, hints and resets are free events that may happen in any state in which *Interface* allows them.

The link has two lanes, so lane 1 stands for lanes 1 to 3 and lane 0 is the last lane, whose sleep needs an empty transmit path and which a data flit can cancel. Two ends that both reach their timers request the same lane and cross. A give-up, a loss or a reset can leave the ends with different views of their highest usable lane, so that they request different lanes. Two flits in flight each way let a repeat still be on the link when the responder gives up, which is the smallest size at which a late repeat meets a new handshake.

The checks are these.

* Ownership: a lane goes down only when no word of either end is on it and neither end's transmitter has it enabled.
* No word, data or control, is sent on a lane that is down.
* Agreement: once no handshake is open, the link is empty and no relock or release is pending, both ends enable exactly the lanes that are up, and the lanes that sleep are the top ones.
* Progress: from every state, a state can be reached in which the ends agree, no data waits and no wake is pending (a Rumur liveness property). A state with no move at all is also an error.

The model runs three times with different constants, because all features at once take far longer than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 40 14 11 11

   * - run
     - features
     - states
     - check time
     - progress
   * - ``link_handshake``
     - core and PHY resets of either end, two flits each way, no data
     - 1,263,623
     - 85 s
     - checked
   * - ``link_handshake_hints``
     - hints and data arrivals (lane 0 cancel, wake on data), one flit each way, no resets
     - 239,573
     - 12 s
     - checked
   * - ``link_handshake_data``
     - data words on the lanes, two flits each way, no resets
     - 5,681,382
     - 99 s
     - not checked

Transmit pipeline
-----------------

One stream sends one flow, whose home port is port 0 until a configuration write moves it. The lookup stage holds the stream's head flit and reads the flow table entry (home port, current port, grant count) as written in the previous cycle. It applies the destination rule of *Interface*, requests the destination when it has a credit, and on a grant takes the credit, counts the grant, rewrites the entry and sends the steering wake when the destination is past ``STEER_WATERMARK``. Each partition then has the crossbar register (``host_tx_valid``), the CRC stage, the bypass condition, the hold buffer of two banks with alternating entries and its staging register, the merge stage with its priority (control, held, bypass), the transmit FIFO with its room check, and a transmitter that may take the head of the FIFO in any cycle while a lane is enabled. A flit leaving the FIFO returns its credit. The lane of each port goes through request, acknowledge, marker, sleep, wake and relock, and a flit at ``host_tx_valid`` before the marker is taken cancels the request.

Two ports are the fewest for steering to move a flow away and back. Four credits per port, a hold buffer of four entries and a transmit FIFO of two are the smallest sizes at which a read and a write meet on one bank while the merge stage can take a held flit, so the staging register is used.

The checks are these.

* Flits leave the transmit FIFOs in the order in which the stream sent them, with none lost or repeated, and never two in one cycle.
* The flits in the system always equal those sent less those delivered, and each port's credits plus its flits equal four.
* The transmit FIFO is never written when full, the hold buffer never overflows, no write lands on a held entry and the staging register is never overrun.
* A port that sleeps with a flit in its transmit path has a wake condition, or the flit is on its way into the hold buffer.
* Progress: from every state, a state with no flit in the system can be reached.

The run explores 456,064 states in 47 s.

Running
-------

``make model`` at the top (or ``make -C model``) generates each verifier with Rumur into ``build/model/``, compiles it with ``cc -O2 -mcx16``, and runs it on four threads with a limit of five minutes. A missing ``rumur`` (Debian package ``rumur``), a violated property, a state with no move, a run past the limit or a log without Rumur's final verdict fails the target. The log of each run, with its trace, stays in ``build/model/``. The four runs take 4 min 30 s in all on the shared machine with ``THREADS=3``, of which 243 s is checking. The models are not run in CI.

What was decided
----------------

*Interface* did not settle these points. The models take them as follows, and the first eight and the last are now written into *Interface*.

#. A second answer to one request, and a second marker for one handshake, are ignored.
#. A responder refuses a repeat of the request it acknowledged once it has the requester's marker or its handshake has ended.
#. The sequence counter and the memory of the last acknowledged request survive ``core_rst_n`` and are cleared by the port's ``phy_rst_n``.
#. The marker flit carries the sequence number of the request that it answers.
#. An end acknowledges a crossing request only while its own request is still unanswered.
#. The merge stage takes a control or held flit only when the transmit FIFO has room, as for a bypass. The marker counts as sent when the merge stage takes it, and a flit at ``host_tx_valid`` in that cycle cancels instead.
#. A link control flit that finds no lane enabled is not sent.
#. A lane 0 request that a flit cancels ends the handshake at once, so the answer finds no handshake open.
#. When a PHY reset takes every lane down, both ends end their handshakes in the same step, since the core domain sees ``lane_relock_done`` fall long before the relock completes.
#. A core reset ends the end's handshake, releases every ``lane_pd_req`` and enables every usable lane again.
#. Credits return, and the top sees a port's state, in the cycle in which a flit leaves or a lane changes, with no synchronizer delay. That is the earliest possible moment, which makes steering as eager as it can be.
#. A repeat of the acknowledged request is ignored while the responder has no usable lane other than the handshake's. In the model this changes nothing, because a control flit that finds no lane enabled is lost anyway, but the RTL would hold the answer in its transmit FIFO behind a waiting data flit (design review R15).

What the models leave out
-------------------------

The handshake model has two lanes of four and three sequence numbers. A new request takes any number that is not on the link, which covers counting up by one and lets the numbers be symmetric. It therefore assumes that a flit stays on the link for fewer cycles than 256 requests take. The memory of the last acknowledged request is dropped once the peer can no longer repeat that request, and a fresh evaluation may refuse as well, so this only adds behaviour. A control flit is sent at once or lost, so there is no transmit FIFO in which an answer could wait behind a data flit, and the bench run ``last_lane_loss`` covers that case. There is no timing: a time-out may fire at any point, even before an answer could arrive. The wait of one time-out after a refusal, ``POWER_ENABLE`` (a clear bit acts like a held hint), the watermark (a hint stands for it) and the receiver's gathering of words are left out. Ownership is checked on the words instead. A PHY reset is taken as one step, and a hint arrives only while a handshake is open or a lane sleeps, which is where a hint does more than block a request. The link carries at most one data flit. No run combines resets with data, and the run with data on the lanes checks no progress.

The pipeline model has one stream, so round robin and the condition on other streams' lookup stages are not exercised, and the stream's queue of four is merged into the lookup stage. The SRAM read takes no cycle. Each port has one lane, so width changes are not modelled. The peer's answers and the PHY are free events. Port reset, ``host_wake_hint``, the hold buffer watermark and configuration flits on the stream are left out, and a home port write may happen in any cycle.

Counterexamples
---------------

Each counterexample below was found by ``make model`` and fixed in *Interface* (Lane power, Repeats and time-outs, and Where requests meet) or in the model. States are those explored up to the error.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - id
     - trace
     - fix
     - bench case
   * - M1
     - The requester repeats its request, the responder acknowledges both, and the second acknowledge arrives after the requester has sent its marker (4,362 states).
     - A second answer is ignored.
     - ``corrupt``: the peer acknowledges one request twice, and the port's ``lane_pd_req`` and link flits must not change on the second.
   * - M2
     - The responder acknowledges, gives up waiting for the marker and uses lane 1 again. A repeat of the request then opens a second handshake, and the requester's marker for the first completes it. Both ends raise ``lane_pd_req`` with the second acknowledge still on lane 1 (68,980 states).
     - The responder remembers the last request it acknowledged and refuses a repeat of it after its handshake has ended.
     - ``corrupt``: the port acknowledges, the peer withholds its marker past the time-out, then repeats the request and sends the marker. The port must refuse and keep lane 1 up.
   * - M3
     - As M2, with a core reset of the responder clearing its memory between the acknowledge and the repeat (23,563 states).
     - Refuse the first request after a core reset. This was replaced by the fix of M4.
     - ``core_reset``: a core reset between the port's acknowledge and the peer's repeat. The port must refuse the repeat.
   * - M4
     - With the memory cleared at each core reset and the fix of M3 (refuse the first request after a reset), both ends are reset. The requester's counter restarts, its new request takes the number of an old acknowledge still on the link, it commits on that acknowledge, and the lane goes down under the other end's fresh acknowledge (4,184,060 states).
     - The sequence counter and the memory survive ``core_rst_n`` and are cleared by ``phy_rst_n`` only, which also clears the link.
     - ``core_reset``: the port's first request after a core reset must carry the number after its last one before the reset.
   * - M5
     - The counter runs through all numbers while the peer's committed handshake stays open, a request takes the peer's acknowledged number, and the peer receives a second marker (7,255,297 states).
     - A second marker is ignored.
     - ``corrupt``: the peer sends its marker twice, and the second changes nothing.
   * - M6
     - As M5, with an old acknowledge still on the link meeting the reused number, so that lane 1 goes down under the requester's later requests (12,377,938 states).
     - Model assumption that a number is not reused while a flit carrying it is on the link. With 256 numbers, and a reset or a time-out between requests, the link empties long before.
     - ``narrowing``: successive requests of the port carry numbers one apart, across refusals and cancels.
   * - M7
     - A requester gives up waiting for the lane to fall while the peer, whose ``TIMEOUT`` is longer, stays committed. The requester's counter comes round to the peer's number, the peer takes the new request for a repeat and acknowledges, and the requester's marker is sent on lane 1 just as both ends hold ``lane_pd_req`` (11,897,905 states).
     - A repeat is acknowledged again only until the requester's marker has arrived, because a true repeat always arrives before it. After that it is refused.
     - ``corrupt``: after the port has committed to a sleep as responder, the peer sends a request with the acknowledged number. The port must refuse it.

The pipeline model found no counterexample against *Interface*. To show that it can, two altered copies were run by hand. Returning the credit at the transmit FIFO write, and steering off a sleeping port whose credits are not all back, each put a flit out of order within about 10,000 states, which is design review row R3. Two further bench cases follow from the decisions above.

* ``last_lane``: a flit that reaches ``host_tx_valid`` in the cycle in which the merge stage takes the marker of lane 0 cancels the request, and the marker is not sent.
* ``last_lane``: a flit that arrives after the marker of lane 0 waits behind it in the transmit FIFO, and leaves after the lane has slept and woken, or at once when the handshake gives up.

Other findings
--------------

In the pipeline model a read of the hold buffer is never served from the staging register. A staged entry is always at least two entries younger than the read pointer, and it is written in the next cycle because successive reads alternate between banks. The forwarding path that *Interface* describes is therefore unreachable with one read and one write per cycle and a one-cycle staging register.
