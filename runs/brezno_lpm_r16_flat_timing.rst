Flat timing of brezno_lpm r16 with lpm_port r12: one reference for the port budgets
=====================================================================================

No new layout: the routed top of run brezno_lpm_r16 and the routed partition
of run lpm_port_r12, each as its sign-off run wrote its netlist and its
extracted parasitics, timed flat by ``make flat-timing``
(``checks/flat_timing.tcl``), with each partition's parasitics read by
``read_spef -path``, one session for each mode and corner.

Before: 1 of 4 sessions passed
------------------------------

.. code-block:: text

   flat func SS setup slack -168.4 ps, 1589 failing endpoints, worst at u_port0/u_lane_rx.lane_word[37]$_DFF_P_/D
   flat func SS setup in top -2.8 ps, 3 failing endpoints
   flat func SS setup in u_port0 -168.4 ps, 265 failing endpoints
   flat func FF hold slack 6.0 ps, 0 failing endpoints, worst at u_port2/u_power_ctrl.wait_count[0]$_DFFE_PP_/D
   flat shift SS hold slack -4884.3 ps, 1472 failing endpoints, worst at _03738_/C2
   flat shift SS hold in u_port5 -189.2 ps, 476 failing endpoints
   flat shift FF hold slack -4951.2 ps, 1685 failing endpoints, worst at _03738_/C2
   flat shift FF hold in top -4951.2 ps, 274 failing endpoints

Diagnosis
---------

The paths were read one by one. Four causes, three of them in the way the flat
view read the constraints, not in the layout:

1. **Lane budgets (func, 1,584 endpoints).** The constraints count each port
   budget from the mean clock arrival at the registers (``at_mean_arrival``).
   In the top's own view the partitions are timing views with no register, so
   ``phy_clk_N`` reaches no register and sign-off counts the 350 ps of
   ``lane_*`` from the ``phy_clk_N`` port: both levels' clock latency falls
   inside the budget, as the plan's "Timing budgets" sets it (review row R20).
   Flat, the mean arrival at the partitions' registers moved the budgets out by
   the partitions' PHY clock latency, and the delay cells that the top puts
   before the partitions' lane inputs for hold in its own view then cost setup.
   The same shift of reference, by a few ps, gave the three top endpoints at
   -2.8 ps (``core_clk``'s mean taken over the partitions' registers too) and,
   in shift, the failing outputs at the top's ports.
2. **Scan flops' D in shift (partitions, up to -189 ps).** Each failing path
   ran between a partition's two clock domains into a synchronizer's D pin:
   ``u_tx_fifo.write_gray[2]`` to ``u_tx_fifo.u_write_sync.stage1[2]``. In
   shift ``scan_en`` holds every scan flop's SE at 1, and the cell then takes
   SI whatever D holds: its Liberty state function, IQN = !D!SE + !D!SI + SE!SI,
   is !SI once SE is 1. Its hold check on D carries no condition on SE, so the
   timer checks D as if it were captured, and the top's ``scan_clk`` reaches a
   partition's ``core_clk`` and ``phy_clk`` pins about 250 ps apart (its way to
   the PHY clock muxes runs through six buffers). The partition's own sign-off
   puts one clock on both pins and does not see the skew.
3. **Gating checks at the top's clock muxes in shift (7 endpoints, -4.9 ns).**
   The router's timer inferred a gating check at each mux's functional clock
   pin. The mux cell (OA222) has ``scan_clk`` on A2 and C1, the functional clock
   on B2 and C2, and ``scan_mode`` held at 1 puts A1 at 0 and B1 at 1, so its
   output is ``scan_clk`` AND (``scan_clk`` OR the functional clock), which is
   ``scan_clk`` for every value of the functional clock. OpenSTA, the timer of
   the sign-off command, infers no gating check there (``sta`` with gating
   checks on found no path to ``_03738_/C2``).
4. **Output hold against a reference pin.** In the top's own view, on the same
   netlist and parasitics, the hold of ``lane_tx_data[844]`` in shift at the fast
   corner read -15.0 ps in the router's timer and +55.9 ps in OpenSTA (sign-off
   read +56 ps): the router's timer takes the reference pin's late clock
   arrival for an output's hold, OpenSTA the early one.

Fix
---

* ``constraints/brezno_lpm.flat.tcl`` reads a mode's constraints of the top for
  the flat view with every ``at_mean_arrival`` taken at the top's own registers
  (``top_mean_arrival``): a clock that reaches none, each ``phy_clk_N``, counts
  from its port, as sign-off counts it in the top's view. It found the same
  16,587 registers as sign-off, and chose for ``core_clk`` at the slow corner
  the register that sign-off chose (``g_stream[1].u_column.g_slot[1].body[85]``).
* ``constraints/brezno_lpm.func_flat.sdc`` keeps the partitions' internal
  crossings and adds the two levels' reset bounds through the partition pins
  (909 ps up to the pin and 909 ps from it): flat, the top's 909 ps from
  ``core_rst_n`` had reached into the partitions' reset bypass muxes and missed
  by 10.8 ps.
* ``constraints/brezno_lpm.shift_flat.sdc`` lifts the hold check on D of every
  scan flop whose SE the case analysis holds at 1, by the cell function above
  (57,877 flops, none left out), and keeps it wherever SE is not held.
* The flat check runs in OpenSTA's ``sta``, the timer of the sign-off command,
  with its recovery, removal and gating checks on as sign-off has them (causes
  3 and 4; tools/README.rst, "Flat timing"). A session takes about 12 minutes
  against 4.

Each bad case refuses: ``flat_partition_fast`` (the third partition's cells at
30% of their early delay) fails func at the slow corner on hold in ``u_port2``,
and ``flat_scan_enable_free`` (one synchronizer flop's SE cut from ``scan_en``
and tied to its own SI net) keeps that flop's D check and fails shift at the
slow corner in ``u_port5``.

After: 4 of 4 sessions pass
---------------------------

.. code-block:: text

   flat func SS setup slack 16.8 ps, 0 failing endpoints, worst at g_stream[2].u_column.g_slot[3].body[80]$_DFF_P_/D
   flat func SS hold slack 12.7 ps, 0 failing endpoints, worst at u_port3/u_power_ctrl.wait_count[14]$_DFFE_PP_/D
   flat func FF setup slack 226.8 ps, 0 failing endpoints, worst at g_stream[0].u_column.tx_ready$_DFF_P_/D
   flat func FF hold slack 4.9 ps, 0 failing endpoints, worst at u_port2/u_power_ctrl.wait_count[0]$_DFFE_PP_/D
   flat shift SS hold slack 28.5 ps, 0 failing endpoints, worst at u_port0/u_lane_rx.lane_word[249]$_DFF_P_/SI
   flat shift FF hold slack 9.6 ps, 0 failing endpoints, worst at u_port0/u_rx_filter.host_rx_data[6]$_DFF_P_/SI
   flat timing: 4 passed, 0 failed

The flat setup at the slow corner equals sign-off's in the top's own view,
+16.8 ps at the same endpoint. The worst hold, +4.9 ps at the fast corner, is
a partition register behind ``sw_wake_hint[2]``, where sign-off's slack check
in the top's view read +7.8 ps at the partition's pin: the partition's timing
view gives this path 2.9 ps more hold than its netlist does.

Between the two steps
---------------------

With the budgets counted from the top's registers, the reset bounds and the
scan flops' D lifted, but still in the router's timer, the sessions read:
func setup +6.1 ps at the slow corner (three top endpoints had read -2.8 ps),
func hold -0.3 ps at the fast corner at the same register behind
``sw_wake_hint[2]``, shift hold +9.2 ps at the slow corner once each clock
mux's gating check was lifted by evaluating the mux cell's function, and shift
hold -15.0 ps at the fast corner on 519 lane outputs (cause 4). OpenSTA read
the same layout without the mux lift, and the lift was dropped.
