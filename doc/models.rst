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

Each stream sends one flow, and each flow's entry holds its home port and its current port. The lookup stage holds the stream's head flit and reads the entry as written in the previous cycle and the ports' states as they stood at the end of the previous cycle, which is the lag of ``host_port_state`` in *Interface*. It applies the destination rule of *Interface*, requests the destination when that has a credit, and each port grants one stream per cycle, round robin. A grant takes the credit, adds one to the port's grant count, writes the current port when it changes and sends the steering wake when the destination is past ``STEER_WATERMARK``. A lookup that waits for a drain flag wakes the home port in that cycle, which holds off the home's idle timer.

Each port has a grant count and a returned count, and each ordered pair of home port H and carrier C has a mark and a drain flag, updated at the end of every cycle as in *Interface*, "Drain marks". The mark takes C's grant count after the cycle's grants while the lookups see H not awake and in the first cycle in which they see it awake, and then holds. The flag is cleared with every new mark and is otherwise set from the counts and credits as they stood in the cycle. A configuration write of a flow's home may come in any cycle, including one in which that flow is granted. It lands after the cycle's lookup, and when it changes the home to H while the flow's current port C differs, it re-takes the mark of (H, C) alone.

Each partition then has the crossbar register (``host_tx_valid``), the CRC stage, the bypass condition, the hold buffer of two banks with alternating entries and its staging register, the merge stage with its priority (control, held, bypass), the transmit FIFO with its room check, and a transmitter that may take the head of the FIFO in any cycle while a lane is enabled. A flit leaving the FIFO returns its credit. The lane of each port goes through request, acknowledge, marker, sleep, wake and relock, and a flit at ``host_tx_valid`` before the marker is taken cancels the request.

Two ports are the fewest for steering to move a flow away and back. The model runs twice with different constants. An early version with two flows at the first run's sizes had not finished after 28 minutes and 3.5 million states, so the run with two flows has smaller partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - run
     - flows and sizes
     - states
     - time (two threads)
   * - ``tx_pipeline``
     - one flow; four credits per port, a hold buffer of four, a transmit FIFO of two, counts of 3 bits
     - 769,152
     - 141 s
   * - ``tx_pipeline_flows``
     - two flows on two streams; two credits, a hold buffer of two, a transmit FIFO of two, counts of 2 bits
     - 3,988,353
     - 1,533 s

Four credits, a hold buffer of four and a transmit FIFO of two are the smallest sizes at which a read and a write meet on one bank while the merge stage can take a held flit, so the first run uses the staging register. The second run has both ports carrying flits at once, so that a pair's mark counts another flow's grants, a home write lands on a pair that another flow waits on, and a carrier goes on being granted to its own flow while a steered flow waits on it.

The counts and marks span twice the credits, as 10 bits do for 512 credits. At a new mark the returned count less the mark lies between minus the credits and zero, and the smallest of these values still reads as negative only because the count has one bit more than the credits need. Only differences of counts are used, so after every cycle each port's counts and marks are shifted by its returned count, and a wrap is a modular difference like any other. Every sequence of absolute counts is therefore covered.

Two reductions are exact. A pair that no flow uses is re-taken in the cycle in which a flow enters it, and a mark is not read while its flag is set, so both are cleared after each cycle. Ports and flows are symmetric (Rumur scalarsets). With two ports the first awake port after C is the other one, and round robin between two streams grants the stream that was not granted last.

The checks are these.

* Within each flow, flits leave the transmit FIFOs in the order in which the stream sent them, with none lost or repeated, and never from two ports in one cycle. Every flit of a flow is at the flow's current port.
* The flits in the system always equal those sent less those delivered, and each port's credits plus its flits equal its credits at reset.
* The transmit FIFO is never written when full, the hold buffer never overflows, no write lands on a held entry and the staging register is never overrun.
* A port that sleeps with a flit in its transmit path has a wake condition, or the flit is on its way into the hold buffer.
* Drain flag: the flag of (H, C) is never set while a flit of a flow whose home is H is at C. It is also never set before C has sent every flit that it held at the later of H's wake and the last home write into the pair, which the model counts without the mark.
* Return home: a flow that waits on (H, C) while the lookups see H awake is granted at H within three cycles of C sending the last of those flits. Cycles in which H has no credit are not counted (see T1 below).
* Progress: from every state, a state with no flit in the system can be reached, and no state is without a move. Because home writes are free events, this alone does not show that a steered flow goes home, which the previous check does.

Running
-------

``make model`` at the top (or ``make -C model``) generates each verifier with Rumur into ``build/model/`` (``OUT``), compiles it with ``cc -O2 -mcx16``, and runs it on four threads (``THREADS``) with a limit of five minutes (``LIMIT``), or one hour for ``tx_pipeline_flows``. A missing ``rumur`` (Debian package ``rumur``), a violated property, a state with no move, a run past the limit or a log without Rumur's final verdict fails the target. The log of each run, with its trace, stays in the output folder. With ``THREADS=2`` the five runs took 34 min 32 s in all on the shared machine, of which 1,982 s was checking (``link_handshake`` 114 s, ``link_handshake_hints`` 15 s, ``link_handshake_data`` 179 s, ``tx_pipeline`` 141 s and ``tx_pipeline_flows`` 1,533 s, about half of each pipeline run being the progress check). The models are not run in CI.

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
#. Credits and returned counts move in the cycle in which a flit leaves, with no synchronizer delay. That is the earliest possible moment, which makes steering and the drain flags as eager as they can be. The lookup stages see a port's state as it stood at the end of the previous cycle, and the marks follow the same view.
#. A repeat of the acknowledged request is ignored while the responder has no usable lane other than the handshake's. In the model this changes nothing, because a control flit that finds no lane enabled is lost anyway, but the RTL would hold the answer in its transmit FIFO behind a waiting data flit (design review R15).

What the models leave out
-------------------------

The handshake model has two lanes of four and three sequence numbers. A new request takes any number that is not on the link, which covers counting up by one and lets the numbers be symmetric. It therefore assumes that a flit stays on the link for fewer cycles than 256 requests take. The memory of the last acknowledged request is dropped once the peer can no longer repeat that request, and a fresh evaluation may refuse as well, so this only adds behaviour. A control flit is sent at once or lost, so there is no transmit FIFO in which an answer could wait behind a data flit, and the bench run ``last_lane_loss`` covers that case. There is no timing: a time-out may fire at any point, even before an answer could arrive. The wait of one time-out after a refusal, ``POWER_ENABLE`` (a clear bit acts like a held hint), the watermark (a hint stands for it) and the receiver's gathering of words are left out. Ownership is checked on the words instead. A PHY reset is taken as one step, and a hint arrives only while a handshake is open or a lane sleeps, which is where a hint does more than block a request. The link carries at most one data flit. No run combines resets with data, and the run with data on the lanes checks no progress.

The pipeline model has two ports and gives each stream one flow, so two streams never hold flits of one flow. Round robin among more than two streams and the ascending search over six ports are not exercised. The stream's queue of four is merged into the lookup stage, which a stream may fill in any cycle in which it is free. The SRAM read takes no cycle. Each port has one lane, so width changes are not modelled. The peer's answers and the PHY are free events. Port reset with its flush, ``host_wake_hint`` from the core, the hold buffer watermark and configuration flits on the streams are left out. Home writes come from outside the streams, at most one a cycle, and a write that leaves a home as it was is not generated, because it changes nothing.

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

The pipeline model found no counterexample against the earlier rule of *Interface*, in which each entry kept the flow's grant count. Brought to the drain marks, it found one, T1, which is a fault in *Interface*, "Drain marks", and is not yet fixed there.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - id
     - trace
     - fix
     - bench case
   * - T1
     - Flows A and B start at home on port 0 with no flit anywhere. A home write moves B to port 1, and B goes home. In the cycle of B's first grant at port 1, a home write moves A to port 1 while A sits on port 0, which holds no flit. B's second flit takes port 1's last credit, and port 1's transmitter sends nothing. A's flag is set one cycle after the write, but port 1 has no credit, so A is still not granted in the third cycle after the write, against the bound on a return home (16,133 states, ``tx_pipeline_flows``).
     - The bound holds only while H has a credit for the flit and grants it. Proposed wording for the bound in *Interface*: "... at most 512 flits, plus three ``core_clk`` cycles, not counting cycles in which H has no credit or grants another stream". The model's return check leaves out the cycles without a credit.
     - ``steering_return``: a flow at home on H holds all of H's credits (flits sent to H while it relocks), and a home write moves a second flow, which sits on a carrier with no flit, home to H. The second flow's next flit must not go home before its flag is set, must be granted when H next grants its stream after returning a credit, and both flows keep their order.

Each new check was seen to fail on an altered copy of the model, run by hand. States are those explored up to the error.

.. list-table::
   :header-rows: 1
   :widths: 44 18 26 12

   * - altered copy
     - run
     - first failure
     - states
   * - a home write re-takes no mark
     - ``tx_pipeline``
     - drain flag over a flit of the home's flows
     - 39
   * - the same, without that check
     - ``tx_pipeline``
     - drain flag set before the covered flits left
     - 39
   * - a home write re-takes the mark from the count before the cycle's grants
     - ``tx_pipeline``
     - drain flag over a flit of the home's flows
     - 39
   * - counts of 2 bits at four credits, as wide as the credits
     - ``tx_pipeline``
     - drain flag over a flit of the home's flows
     - 578
   * - rule 1 of *Interface* goes home without the flag
     - ``tx_pipeline``
     - a flow's flit away from its current port
     - 77
   * - the same, without that check
     - ``tx_pipeline``
     - flit out of order within its flow
     - 807
   * - the mark never freezes
     - ``tx_pipeline``
     - return home
     - 105
   * - the mark also follows grants to the carrier while H is seen awake
     - ``tx_pipeline_flows``
     - return home
     - 1,311
   * - the merge stage leaves a single held flit in the hold buffer
     - ``tx_pipeline``
     - progress
     - 84,164
   * - the credit returns at the transmit FIFO write
     - ``tx_pipeline``
     - drain flag over a flit of the home's flows
     - 277
   * - steering moves a flow off a sleeping port whose credits are not all back
     - ``tx_pipeline``
     - a flow's flit away from its current port
     - 4,380
   * - the same, without that check
     - ``tx_pipeline``
     - flit out of order within its flow
     - 27,693

The mark that follows grants passes ``tx_pipeline`` (all 769,152 states), because a stream whose flit waits has no other grant to make, which is why the second run has two streams. The last two copies are those of design review row R3. Two further bench cases follow from the decisions above.

* ``last_lane``: a flit that reaches ``host_tx_valid`` in the cycle in which the merge stage takes the marker of lane 0 cancels the request, and the marker is not sent.
* ``last_lane``: a flit that arrives after the marker of lane 0 waits behind it in the transmit FIFO, and leaves after the lane has slept and woken, or at once when the handshake gives up.

Other findings
--------------

In the pipeline model a read of the hold buffer is never served from the staging register, which a copy of ``tx_pipeline`` that fails on such a read confirmed again over all 769,152 states. A staged entry is always at least two entries younger than the read pointer, and it is written in the next cycle because successive reads alternate between banks. The forwarding path that *Interface* describes is therefore unreachable with one read and one write per cycle and a one-cycle staging register.
