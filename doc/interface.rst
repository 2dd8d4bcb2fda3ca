Interface
=========

Brezno-LPM connects six switch-core streams (north) to six ports of four lanes each (south). This document gives every port and register of the top ``brezno_lpm`` and of the partition ``lpm_port``, the flit formats, the link protocol and the outcome wherever two requests meet on one address or resource. It is written so that a testbench can be built from it alone. Sizes that the RTL takes from ``lpm_pkg`` are named as in the package.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz (909 ps). Each port has its own ``phy_clk`` at 1.0 GHz, asynchronous to ``core_clk`` and to the other ports. ``scan_clk`` (10 ns) replaces both in scan shift. Every ``sw_*`` and ``host_*`` signal is synchronous to ``core_clk``. Every ``lane_*`` signal of port N is synchronous to ``phy_clk_N``.

``core_rst_n`` and each ``phy_rst_n_N`` are active low and may be asserted and released at any time, independently. Each is synchronized inside the block (asynchronous assertion, release after two edges of the clock that it enters), so an input must stay low for at least three cycles of the slower clock that it resets. A port's core domain takes a ``phy_rst_n_N`` reset through a further two-flop synchronizer, two or three ``core_clk`` edges after the input falls, so that its transmit path changes at one edge. What each reset does is given under `Resets`_.

Ports of the top
----------------

Vectors are packed by port, port 0 in the low bits: stream or port N uses ``sw_tx_data[256*N+255:256*N]``, ``lane_tx_valid[4*N+3:4*N]``, ``lane_tx_data[256*N+255:256*N]`` (lane L of port N in bits ``256*N+64*L+63:256*N+64*L``), ``sw_port_state[2*N+1:2*N]`` and so on.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and its reset
   * - ``phy_clk_N``, ``phy_rst_n_N``
     - in
     - 1, 1
     - clock and reset of port N (N = 0 to 5)
   * - ``sw_tx_valid``
     - in
     - 6
     - stream N offers a flit
   * - ``sw_tx_data``
     - in
     - 6 x 256
     - the flit; bits 31:0 are ignored
   * - ``sw_tx_ready``
     - out
     - 6
     - stream N takes the flit in this cycle if valid is high; driven from a register
   * - ``sw_rx_valid``
     - out
     - 6
     - a received flit from port N
   * - ``sw_rx_data``
     - out
     - 6 x 256
     - the received flit as it came from the lanes, CRC field included
   * - ``sw_rx_crc_err``
     - out
     - 6
     - the flit's CRC field is wrong; valid with ``sw_rx_valid``
   * - ``sw_wake_hint``
     - in
     - 6
     - forwarding hint; while high, port N wakes its sleeping lanes
   * - ``sw_port_state``
     - out
     - 6 x 2
     - state of port N (table below)
   * - ``lane_tx_data``, ``lane_tx_valid``
     - out
     - 6 x 256, 6 x 4
     - a 64-bit word on each lane whose valid bit is high
   * - ``lane_rx_data``, ``lane_rx_valid``
     - in
     - 6 x 256, 6 x 4
     - words from the peer
   * - ``lane_pd_req``
     - out
     - 6 x 4
     - power-down request of each lane to the PHY
   * - ``lane_relock_done``
     - in
     - 6 x 4
     - the lane is up and locked
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1, 1, 1
     - scan clock, static test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``ALL_SCAN_CHAINS``
     - chains 0 to ``TOP_SCAN_CHAINS``-1 are the top's own; port N's chains follow at ``TOP_SCAN_CHAINS + PORT_SCAN_CHAINS*N``

``sw_rx_data``, ``sw_rx_valid`` and ``sw_rx_crc_err`` have no ready. The core side must take a flit in every cycle in which valid is high.

.. list-table:: Port state
   :header-rows: 1
   :widths: 10 15 75

   * - code
     - state
     - meaning
   * - 0
     - reset
     - either domain of the port is in reset, or its FIFOs are being flushed
   * - 1
     - asleep
     - all four lanes are asleep
   * - 2
     - waking
     - no lane is usable and at least one is relocking
   * - 3
     - awake
     - at least one lane is usable

A lane is usable when ``lane_relock_done`` is high and ``lane_pd_req`` is low, asleep when ``lane_pd_req`` is high (whatever ``lane_relock_done`` shows, since a lane whose request has just risen, or that the peer has just woken, is counted as asleep until the request falls), and relocking when both are low. The state is taken from synchronized copies of the lane signals. It follows ``lane_pd_req`` by two or three ``core_clk`` cycles, and ``lane_relock_done``, which the partition registers on ``phy_clk`` first, by one ``phy_clk`` cycle more.

Ports of the partition
----------------------

The partition carries the same signals for one port, with these differences.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``host_tx_valid``, ``host_tx_data``
     - in
     - 1, 224
     - a data flit from the top's crossbar, bits 255:32 of the flit; the partition writes the CRC field
   * - ``host_tx_credit``
     - out
     - 1
     - one pulse for each data flit that has left the transmit FIFO or was dropped by a flush; link control flits take no credit
   * - ``host_rx_valid``, ``host_rx_data``, ``host_rx_crc_err``
     - out
     - 1, 256, 1
     - as ``sw_rx_*``; the top passes them to its pins through buffers only
   * - ``host_wake_hint``
     - in
     - 1
     - ``sw_wake_hint`` of this port, or a wake from the top's steering
   * - ``host_port_state``
     - out
     - 2
     - as ``sw_port_state``
   * - ``host_cfg_valid``, ``host_cfg_addr``, ``host_cfg_data``
     - in
     - 1, 8, 32
     - a register write, one per cycle at most, ignored at the first two ``core_clk`` edges after ``core_rst_n`` rises
   * - ``phy_clk``, ``phy_rst_n``
     - in
     - 1, 1
     - the port's clock and reset
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, ``PORT_SCAN_CHAINS``, ``PORT_SCAN_CHAINS``
     - test; the partition has no ``scan_clk`` port, since the top's clock muxes feed it

The top grants a port a flit only when it holds a credit for the port and the port's state is not reset. The grant is decided a few cycles before ``host_tx_valid``, so a flit can still arrive in the first cycles of a ``phy_clk`` reset, and the partition then holds it in the hold buffer, unless it arrives before the core domain takes the reset (see `Resets`_). The partition holds at most 512 flits, which the credit count guarantees.

Flits
-----

Flits are 256 bits.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - 255:252
     - kind
     - 1 data, 2 configuration (core side only), 3 link control (lane side only); other codes are reserved
   * - 251:244
     - flow
     - flow number, the index of the flow table
   * - 243:32
     - payload
     -
   * - 31:0
     - crc
     - CRC-32 over bits 255:32

The CRC uses the IEEE 802.3 polynomial (04C11DB7 hex), not reflected: the register is preset to all ones, the 224 bits are shifted in from bit 255 down to bit 32, and the result is inverted. ``lpm_pkg::crc32_body`` gives it.

Configuration flits carry the target in bits 243:240, a register address in bits 239:232 and the data in bits 231:200. Link control flits carry an opcode in bits 243:240, a lane mask in bits 239:236 and a sequence number in bits 235:228. Their flow field and the other payload bits are zero.

.. list-table:: Link control opcodes
   :header-rows: 1
   :widths: 10 20 70

   * - opcode
     - name
     - meaning
   * - 1
     - sleep request
     - the sender asks to put the lanes of the mask to sleep
   * - 2
     - acknowledge
     - the sender agrees, and this flit is also its width marker: it sends nothing more on those lanes
   * - 3
     - refuse
     - the sender does not agree
   * - 4
     - marker
     - the requester's width marker: it sends nothing more on those lanes

A flit from the core with a kind other than data or configuration is taken from the stream and dropped at once. It uses no credit and reaches no port.

Registers
---------

Registers are written by configuration flits and cannot be read. A write to an address that is not listed has no effect, and data bits beyond a field are ignored. Every register returns to its reset value on a ``core_rst_n`` reset, and no other reset changes it.

Configuration flits are routed by their target field.

.. list-table:: Configuration targets
   :header-rows: 1
   :widths: 15 85

   * - target
     - effect
   * - 0 to 5
     - register write in partition N (``host_cfg_*``), address and data as in the flit
   * - 6
     - flow table: the home port of the flow in bits 251:244 becomes data bits 2:0; a value of 6 or 7 leaves the entry unchanged
   * - 7
     - top register, address and data as in the flit
   * - 8 to 15
     - none

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - address
     - name
     - bits
     - reset
     - use
   * - 01
     - ``STEER_WATERMARK``
     - 9:0
     - 384
     - a flit of a steered flow granted to a port that holds more than this many flits wakes the flow's home port

.. list-table:: Partition registers
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - address
     - name
     - bits
     - reset
     - use
   * - 00
     - ``CONTROL``
     - 0
     - 0
     - ``POWER_ENABLE``; while 0 the port makes no sleep request, refuses every request, and wakes every sleeping lane
   * - 01 to 04
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - 19:0
     - 1024
     - idle time of lane 0 to 3, in ``core_clk`` cycles, before a sleep request
   * - 05 to 08
     - ``BREAK_EVEN0`` to ``BREAK_EVEN3``
     - 19:0
     - 256
     - break-even time of lane 0 to 3, in ``core_clk`` cycles
   * - 09
     - ``WATERMARK``
     - 9:0
     - 256
     - hold buffer occupancy above which every sleeping lane is woken
   * - 0A
     - ``TIMEOUT``
     - 15:0
     - 256
     - ``core_clk`` cycles that an end waits for an answer, a marker or a lane before it repeats or gives up

The hardware uses clamped values, and the registers hold what was written. The threshold in use for lane L is the written threshold raised to ``BREAK_EVEN``\ L + 1 if it is lower, and then lowered to 2\ :sup:`20` - 2 if it is higher, so that the saturating timer can reach it and a lane never sleeps for less than its break-even time. ``BREAK_EVEN`` above 2\ :sup:`20` - 3 is not allowed. The watermark in use is at most ``WATERMARK_MAX`` (480), because the transmit FIFO and the pipeline hold flits that the hold buffer can then never reach. The time-out in use is at least 32.

A partition register write takes effect two cycles after ``host_cfg_valid``. A flit that follows a configuration flit on the same stream is looked up only after that flit's write has been applied. Writes to a partition are not ordered against data flits on other streams.

Transmit path
-------------

Stream columns
~~~~~~~~~~~~~~

Each stream has a queue of four flits and a lookup stage of one. ``sw_tx_ready`` is high in a cycle when the queue holds fewer than four flits at the start of that cycle and the top's core domain is out of reset. The head of the queue enters the lookup stage when that is free: its payload stays in the stream's column, and its flow number and kind go to the lookup stage at the band centre, which reads the flow table entry of the flow (home port and current port). The lookup stage takes its copy of the entry with every write to that entry decided in the cycle of the table read, move writes and home writes alike, whether or not the write has reached the table, and keeps the copy up to date with every later write while the flit waits. A write decided in the cycle in which the held flit is granted applies after that grant, so the flit is granted by the entry as it stood before the write.

Destination
~~~~~~~~~~~

Each flow table entry holds a home port and a current port. At reset every entry has both equal to the flow number modulo 6. Configuration writes the home port (``FLOW_HOME``), and the lookup writes the current port when a flow's destination differs from it (a move off a sleeping port or a return home); a grant to the current port writes nothing. The lookup stage picks the destination D of a data flit from the entry and the state of the ports, as the lookup stages see it (each port's ``host_port_state`` one cycle late):

#. If the current port C differs from the home port H and H is awake, then D = H once the drain flag of the pair (H, C) is set (the flow moves home). Until then the flit waits in the lookup stage and requests no port.
#. Otherwise, if C is asleep, all 512 of C's credits are back, and no other stream's lookup stage holds a data flit whose entry has C as its current port, then D is the first awake port after C in ascending order, counting round from 5 to 0. If no port is awake, D = C.
#. Otherwise D = C.

A flit is not requested while its destination's state is reset.

Drain marks
~~~~~~~~~~~

Whether a steered flow's flits have all left its current port is kept per ordered pair of home port H and carrier port C (H and C differ, 30 pairs), not per flow. Each port has a 10-bit count of flits granted to it (its grant count) and a 10-bit count of credits it has returned. "C's grant count after the cycle's grants" is the grant count including a grant to C in that cycle. Each pair has a 10-bit mark and a drain flag:

* In every cycle in which the lookup stages see H not awake, and in the first cycle in which they see H awake (the first after a cycle in which they did not, or after reset), the mark takes C's grant count after that cycle's grants. In later cycles it holds: it is frozen by cycles, not by grants still to come, since a flit looked up before H woke may never be granted to C.
* The flag is cleared at the edge that ends a cycle in which the mark takes a new value (by the rule above or by a re-take below). At any other edge it is set when C's returned count less the mark, modulo 1024 and read as a signed number, is zero or more, or when all 512 of C's credits are back, and otherwise it keeps its value. It is evaluated in every cycle, and the returned count moves by one at most a cycle, so a wrap of the counts cannot pass it. A lookup reads the flag as it stands in its cycle.
* A configuration write that changes a flow's home port to H while the flow's current port C (after that cycle's lookup write, if any) differs from H re-takes the mark of (H, C) from C's grant count after that cycle's grants and clears the flag of (H, C), since that flow's flits were granted to C while H was not its home. A write that leaves the home as it was, a write whose flow is at its new home, and every other pair are untouched.

The mark covers every flit granted to C, for any flow, up to the end of the cycle in which H was first seen awake or in which the last home write into the pair landed, so when the flag is set every flit of a flow with home H that was granted to C has left C's transmit FIFO or been flushed. Flows of home H are not granted to another port than H while H is seen awake, except after a home write, which the re-take covers.

A steered flow therefore returns home as soon as its home port is awake. Its next flit waits at lookup until C has returned every flit granted to it up to the mark, and then goes home. The wait holds up the stream's later flits for as long as C takes to send what it held at the mark, at most 512 flits, whereas a flow that kept its current port until a lookup found its flits gone would never move while it is granted faster than the port drains. While a flit waits, its home port receives a wake (``host_wake_hint``) in every cycle, so that it stays awake for the flow.

The wait counts every flit granted to C up to the mark, whatever its flow, so a flow that has nothing left at C still waits while C holds older flits. While C is in reset or relocking those flits stay in its hold buffer, and every flow waiting on a pair (H, C) holds its stream until C has relocked and sent them.

Bound on a return home. A flow that waits on the pair (H, C) with H awake requests H within three ``core_clk`` cycles after C returns the credit (``host_tx_credit``) of the last flit granted to it up to the mark, the mark being taken at the later of H's wake and the last configuration write that moved the home of a flow on C to H. It is then granted as any request for H, by credit and round robin. Home writes into other pairs, and writes that leave a home as it was, do not delay it. Home writes into the same pair that come faster than C drains delay the return until they stop. The flow table cannot be read, so a management agent must space home writes that name one home port by at least 2,253 ``core_clk`` cycles (512 flits at one lane, 2,048 ``phy_clk`` cycles), plus the relock time of a carrier that sleeps. Closer writes can hold the flows waiting on that home, and their streams, for as long as they go on.

Arbitration and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each destination port has a credit counter, 512 at reset. A lookup stage requests its destination when the destination has a credit. Each destination grants one stream per cycle, round robin: the stream after the one last granted has the highest priority. A grant takes a credit and adds one to the port's grant count; if the destination differs from the flow's current port, the flow's entry takes the destination as its current port in the same cycle. A port returns a credit (``host_tx_credit``) for each flit that leaves its transmit FIFO or is dropped by a flush.

When the granted flit belongs to a flow whose home port differs from its destination, and the destination holds more than ``STEER_WATERMARK`` flits (512 less its credits) after the grant, the home port receives a wake (``host_wake_hint``) for one cycle. A home port also receives a wake in every cycle in which a lookup stage waits for it under rule 1 of `Destination`_.

Configuration flits are arbitrated as a seventh destination, one per cycle, round robin over the streams, without credits.

Crossbar
~~~~~~~~

A granted flit's bits 255:32 cross the strip on the stream's broadcast bus, through the crossbar's register stage at mid-strip (``CROSSBAR_BUS_STAGE``), and are registered in the destination's column, which drives ``host_tx_valid`` and ``host_tx_data``. A data flit accepted on ``sw_tx`` reaches ``host_tx_valid`` five ``core_clk`` cycles later if it is granted at once.

Partition transmit pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition computes the CRC in the cycle after ``host_tx_valid``. The flit then bypasses the hold buffer only when all of these hold: at least one lane is usable, the hold buffer and its write staging register are empty, the transmit FIFO has room for it, and no link control flit waits. Otherwise it is written to the hold buffer.

The hold buffer stores 512 flits in two banks of 256, entries alternating between banks, and gives them back in order. It takes one write and gives one read in every cycle. When a write and a read fall on one bank in the same cycle, the read goes first and a staging register holds the write for one cycle. A read never needs an entry that is still in the staging register, because the entry is written to its bank in the next cycle and the read pointer is at least one entry behind it.

The merge stage writes one flit per cycle into the transmit FIFO, and takes a flit only when the FIFO has room for it and for the flit already in the merge stage. A waiting link control flit goes first, then the oldest held flit, then a bypassing flit. A data flit from an awake port with an empty hold buffer is written into the transmit FIFO eight ``core_clk`` cycles after the cycle in which ``sw_tx`` accepted it, if it is granted at once.

Lane transmitter
~~~~~~~~~~~~~~~~

The transmitter reads one flit at a time from the transmit FIFO and sends its four 64-bit words (word J is bits 64J+63:64J) in order on its enabled lanes, in ascending lane order, filling each cycle before the next. Every flit starts on a new cycle. With four lanes a flit takes one cycle, with three or two lanes two cycles, with one lane four. ``lane_tx_valid`` marks the lanes that carry a word. The set of enabled lanes changes only between flits.

A lane is enabled when it is usable and the transmitter has not sent its width marker for that lane (an acknowledge or a marker flit). The marker itself is sent on the lanes enabled before it. The lane is enabled again when its handshake gives up, or when it has slept and is usable again.

The first word of a flit written into the transmit FIFO at a ``core_clk`` edge appears on ``lane_tx`` after the third or fourth following ``phy_clk`` edge, when the transmitter is idle and a lane is enabled.

The transmitter takes ``lane_relock_done`` through a ``phy_clk`` register. When every lane goes down, it finishes the flit in progress and may start one more in the cycle of the fall. Those words are lost with the link.

Receive path
------------

The receiver gathers the words marked by ``lane_rx_valid`` in ascending lane order and completes a flit at every fourth word, whatever the lanes. It drops a partly gathered flit when no lane is up (every ``lane_relock_done`` low) and when the port's ``phy_clk`` domain is in reset. Each complete flit is written into the receive FIFO, from which the core domain takes it.

In the core domain the CRC is checked. A link control flit with a correct CRC is passed to the lane power controller and goes no further. Every other flit leaves on ``sw_rx`` with ``sw_rx_crc_err`` high if its CRC field is wrong, whatever its kind field says. The receive FIFO never fills at one flit per ``phy_clk`` cycle, because the core side reads one flit per ``core_clk`` cycle.

Lane power
----------

Idle timers
~~~~~~~~~~~

Each lane has a 20-bit idle timer that counts ``core_clk`` cycles and saturates at 2\ :sup:`20` - 1. The timer of every usable lane restarts at 0 in a cycle in which a data flit is written into the transmit FIFO or a flit of kind 1 leaves on ``sw_rx``, whatever its CRC. The timer of a lane that is not usable stays at 0, so a lane that becomes usable after a relock, whether a hint, a wake condition or the peer woke it, waits a full threshold before it is asked to sleep again. A timer has reached its threshold when it is equal to it or above it, so a timer that passed the threshold while a hint or a wake condition held requests off makes the request as soon as they end.

Sleep
~~~~~

Lanes sleep one at a time from lane 3 down. A port requests sleep for lane L when all of these hold:

* ``POWER_ENABLE`` is set and no handshake is in progress,
* L is the highest usable lane and every lane above it is asleep,
* lane L's timer has reached its threshold in use,
* for lane 0, the transmit path is empty: no flit in the CRC stage, the hold buffer, the merge stage or the transmit FIFO, and no ``host_tx_valid``,
* no wake condition holds (below), and no refusal was received in the last time-out period.

The request is a sleep request flit with the mask of lane L and a new sequence number (one more than that of the last request opened, whether or not that request was sent, modulo 256). The handshake then runs as follows.

#. The responder acknowledges a new request when ``POWER_ENABLE`` is set, the mask names exactly its highest usable lane L with every lane above asleep, its own timer of lane L is above ``BREAK_EVEN``\ L, no wake condition holds, for lane 0 its own transmit path is empty, and it has no handshake in progress other than its own request for the same lane (crossing requests). Otherwise it refuses.
#. The acknowledge is the responder's width marker. The requester, on receiving it, sends a marker flit for lane L with the sequence number of its request. Each end stops using lane L right after its own marker.
#. An end raises ``lane_pd_req`` for lane L once its own marker has left the transmitter and it has received the peer's marker. The lane is asleep when ``lane_relock_done`` falls.

Requests that cross are agreement. An end whose own request for lane L is open and not yet answered, and that receives the peer's request for lane L, acknowledges it if the conditions above hold, and that acknowledge is its marker. The peer's acknowledge of its own request is then the peer's marker, and no marker flit is sent. A refusal that arrives after the end has sent its own acknowledge is ignored. If the peer refuses instead, the marker flit that it sends for its own request once it has the end's acknowledge is the peer's marker.

Repeats and time-outs
~~~~~~~~~~~~~~~~~~~~~

Each wait in the handshake is bounded by the time-out in use.

* A requester that has no answer repeats its request with the same sequence number.
* The responder keeps the lane and sequence number of the last request that it acknowledged. It answers a repeat of that request with the acknowledge again until it has received the requester's marker, and refuses it after that and after its handshake has ended. A late repeat therefore never opens a second handshake that the requester's marker, sent for the first, would complete while the second acknowledge is still on lane L. Any other request is evaluated afresh.
* A repeat that would be answered again is ignored while the responder has no usable lane other than lane L, as on the last lane. No lane can carry the answer, and one held in the transmit FIFO behind a waiting data flit would leave only after the handshake had given up, as a width marker that the responder no longer keeps. The responder gives up at its time-out and refuses the next repeat, and the requester's handshake ends with that refusal.
* An answer to a request that has already been answered is ignored, and so is a marker for a handshake that has already received one.
* An end that has sent its marker but has not received the peer's within the time-out gives up: it uses the lane again from the next flit, and its handshake ends.
* An end that has raised ``lane_pd_req`` and does not see ``lane_relock_done`` fall within the time-out lowers the request and uses the lane again. This also covers a peer that raises its request late, or lowers it before this end raises its own (as a core reset of the peer does): the lane goes down only while both requests are high, so it stays up, and each end lowers its request at its own time-out. The time-out in use must exceed the time from an end's request to the peer's, the marker's flight plus the peer's receive path, which the floor of 32 cycles does with a four-cycle link.
* An answer or marker whose sequence number or mask does not match the open handshake is ignored, and so is any link control flit while no handshake is open, except a request.
* A link control flit that finds no lane enabled (a refusal made while the end's last lane is closed) is not sent. The peer's time-out covers it.
* A link control flit made before every lane went down is not sent after the lanes relock, wherever it waits (in the merge stage, the transmit FIFO or behind data flits). Data flits keep their order and are sent.
* A request that arrives while no lane is up is neither answered nor refused.

The sequence counter and the memory of the last acknowledged request are cleared by the port's ``phy_rst_n`` and by no other reset. A ``core_rst_n`` reset leaves the link up with flits on it, and a flit still on the link must never meet a reused sequence number, whereas a ``phy_rst_n`` reset takes every lane of the link down and so clears it. The first request after a ``phy_rst_n`` reset carries sequence number 0.

After a refusal the requester waits one time-out period before it requests again. When no lane is up, every handshake in progress ends, and so does every answer that has not yet been sent.

Wake
~~~~

Every sleeping lane is woken, by lowering its ``lane_pd_req``, when a wake condition holds:

* the hold buffer holds more flits than the watermark in use,
* a data flit is held or queued in the transmit path while no lane is usable,
* ``host_wake_hint`` is high,
* ``POWER_ENABLE`` is clear.

A wake condition that arises during a handshake is latched and acted on when the handshake ends. For lane 0, a data flit that arrives (``host_tx_valid``) before the end has sent its marker cancels the request. The end's handshake ends, it ignores the answer and keeps using the lane, and the peer gives up at its time-out. The marker counts as sent in the cycle in which the merge stage takes it, and a flit that arrives in that cycle cancels the request instead. In a crossing, the cancel also withdraws the end's acknowledge if the merge stage has not taken it. The peer's request then gets no answer, and its repeat is refused. A flit that arrives after the marker is sent finds the lane still usable and bypasses into the transmit FIFO behind the marker, or is held. It leaves when the lane has slept and woken again, or when the handshake gives up, and it is a wake condition once the lane is no longer usable.

A wake started by the peer shows as ``lane_relock_done`` rising while the local ``lane_pd_req`` is still high. The port then lowers its request. A woken lane is usable from the cycle in which ``lane_relock_done`` is high and ``lane_pd_req`` is low, and the transmitter enables it from the next flit.

PHY behaviour assumed
~~~~~~~~~~~~~~~~~~~~~

The PHY joins the two ends of each lane. The block relies on this behaviour, and the testbench's PHY model provides it.

* A lane that is up goes down when both ends hold ``lane_pd_req`` high. ``lane_relock_done`` is then low at both ends.
* A lane that is down relocks when either end's ``lane_pd_req`` is low, and ``lane_relock_done`` rises at both ends when the relock is complete.
* A word sent on a lane that is up reaches the peer after a fixed delay, in order. Words on a lane that goes down are lost.
* While the ``phy_clk`` domain of either end is in reset, every lane of the link is down at both ends. The PHY of a port is reset with that port's ``phy_rst_n``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - Resets the top and the core domain of every partition: queues, flow table, credits (512 each), registers, the hold buffers, the timers and every handshake, but not the link sequence counter or the memory of the last acknowledged request (see `Repeats and time-outs`_). ``sw_tx_ready`` is low until the top's synchronizer releases. Both sides of every port's two asynchronous FIFOs are flushed. The ``phy_clk`` domains keep running: each transmitter finishes the flit it holds and each receiver keeps its alignment, and words that arrive while the FIFOs are flushed are dropped. Every ``lane_pd_req`` falls within three ``phy_clk`` cycles of the reset's assertion and stays low after it, so every sleeping lane wakes.
   * - ``phy_rst_n_N``
     - Resets port N's ``phy_clk`` domain and flushes both sides of its two asynchronous FIFOs. The core domain takes the reset two or three ``core_clk`` edges after ``phy_rst_n_N`` falls, and a flit that reaches the port before then is treated as one that arrived before the reset: it waits in the hold buffer, or it is in the transmit FIFO when the FIFO is flushed. The port drops the flits in the transmit FIFO, at most ``FIFO_DEPTH``, and the one in the transmitter, and no other (words already on the lanes go down with them), and the dropped flits' credits are returned: the core domain counts the data flits in the transmit FIFO whose credits are outstanding, returns that many on the flush, and ignores the FIFO's read pointer until both sides have left reset, so a flush neither loses nor adds a credit. The hold buffer, the registers and the top are not reset. The port reports the reset state, the top grants it nothing, and flits that arrive from the crossbar are held in the hold buffer. Flows of other home ports that wait at lookup to return from port N hold their streams until port N has sent the flits granted to it up to their pairs' marks. The lanes go down with the PHY and relock when the reset ends, and the port restarts at four lanes with no handshake open.

A port reports reset from the edge after its core domain takes either reset until four cycles after both have been released there, and up to three cycles longer after a reset shorter than 6 ns whose synchronizers resolve late. The top grants a port nothing while it reports reset, so a flit or credit can never be lost to the release of the two levels' synchronizers one cycle apart. The first flit offered on ``sw_tx`` in the first cycle in which ``sw_tx_ready`` is high is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more streams to one port in one cycle
     - the port grants one, round robin from the stream after the last granted; the others wait in their lookup stages
   * - two streams with flits of one flow in one cycle
     - both look up the same entry and pick the same destination, which grants one of them; order between streams is not kept
   * - a configuration write and a steering rewrite on one flow entry in one cycle
     - both take effect: configuration writes the home port only, steering writes the current port only; the home write's re-take uses the current port after the steering write
   * - two configuration flits in one cycle
     - one is granted, round robin over streams; the other waits in its lookup stage for a later cycle
   * - a flit behind a configuration flit on the same stream
     - looked up only after the write has been applied
   * - sleep requests crossing on the link
     - for the same lane, agreement (see `Sleep`_); for different lanes, both refuse, because each mask names a lane that is not the responder's highest usable lane
   * - a hint or a wake condition during a sleep handshake
     - latched and applied when the handshake ends
   * - a data flit during the sleep handshake of lane 0
     - cancels it if it arrives before the merge stage takes the end's marker, including in that cycle; afterwards it waits behind the marker in the transmit FIFO or in the hold buffer and leaves when the handshake ends, after a wake if the lane slept
   * - a repeat of an acknowledged request while the responder's last lane is closed
     - ignored, and the responder gives up at its time-out and refuses the next repeat
   * - a repeat of an acknowledged request after the requester's marker or after the handshake ended
     - refused (see `Repeats and time-outs`_)
   * - a second answer to one request, or a second marker for one handshake
     - ignored
   * - a flit of a steered flow whose home port is awake while the flow's earlier flits are still at the current port
     - waits at lookup with the stream's later flits behind it, keeps the home port awake, and goes home once the pair's drain flag is set
   * - a move or home write to a flow entry in the cycle in which a flit of that flow reads it
     - the flit's lookup uses the written value
   * - a home write to a flow in the cycle in which that flow is granted to its current port
     - the re-take counts that grant, so the flow's next flit waits until the granted flit has left the current port
   * - a flit looked up before its home port woke, waiting for a credit at its current port
     - the pair's mark froze in the wake cycle and does not follow later grants, so the flag sets once the current port has drained and the flit goes home
   * - repeated home writes while steered flows wait
     - only the written flow's pair is re-taken, and only when its home changes; see the bound in `Drain marks`_
   * - a write and a read on one hold buffer bank in one cycle
     - the read goes first; the write waits one cycle in the staging register
   * - a link control flit and a data flit for the transmit FIFO in one cycle
     - the control flit goes first; the data flit goes to or stays in the hold buffer
   * - a partition register write and a timer compare in one cycle
     - the compare uses the old value; the new value is used two cycles after ``host_cfg_valid``

Figures that the testbench reports
----------------------------------

``lane_flits_per_cycle`` is the lowest, over ports and directions, of the data flits per ``phy_clk`` cycle in the sustained workload, counted on ``lane_tx`` for transmit and on ``sw_rx`` for receive. ``tx_latency_cycles`` is the number of ``core_clk`` cycles from the edge that accepts a flit on ``sw_tx`` to the edge that writes it into the transmit FIFO, for an awake port with an empty hold buffer. The bench derives it from the first word's appearance on ``lane_tx``, less three ``phy_clk`` periods, rounded up to whole ``core_clk`` cycles. When the word appears just after the third ``phy_clk`` edge the derived figure can fall one cycle below the true one, so the bench reports the largest figure over its samples.
