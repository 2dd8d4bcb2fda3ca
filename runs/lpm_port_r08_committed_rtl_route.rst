lpm_port r08: routed on the committed RTL
=========================================

The partition RTL of commit 8f4a443, the last to change the partition's
sources, taken from the commit rather than the working tree, through the flow
of commit 98ac450. ``make lpm_port-final`` ran from synthesis to the views in
4.2 minutes on four threads, the routed netlist was proved equal to the RTL in
25 s, and the whole sign-off took 33 minutes (6 GB). Sign-off ran in a clean
export of ``HEAD``, since the working tree held other changes to the RTL and
the bench that were not committed, with ``-D final=`` and ``-D synth=``
pointing at this run's files and ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 19,395, of them 6,892 registers
     - ``synth.log``
   * - placed cells and area
     - 29,063 without taps and fill, 4,811 um2, 60.8% of the core with the SRAMs
     - sign-off figures
   * - tree latency at the slow corner
     - ``core_clk`` 300 to 305 ps, ``phy_clk`` 223 to 228 ps
     - ``4_1_cts.log``, CTS-0901
   * - delay cells for hold
     - 4,810
     - ``lpm_port.def``
   * - global route
     - 11 gcell edges over the adjusted capacity by one track each, all with free tracks
     - ``5_1_grt.log``, GRT-9010
   * - router violations, DRC
     - 0, 0 in the sampled windows
     - ``5_2_route.log``, sign-off
   * - final report
     - setup +16.5 ps, hold +8.2 ps, TNS 0
     - ``6_report.log``
   * - sign-off setup
     - +19.2 ps (func, SS)
     - sign-off figures
   * - sign-off hold
     - +6.3 ps (func, FF), +8.5 ps (shift, FF)
     - sign-off figures
   * - clocks
     - latency 284 ps, port registers within 49 ps of the mean in shift, slew 50.3 ps against 60
     - sign-off, ``clocks``
   * - static drop
     - 0.40% (2.8 mV) against 0.5%
     - sign-off, ``ir``
   * - power
     - 43.3 mW, of it 24.7 mW in the SRAMs
     - sign-off, ``power``
   * - equivalence with the RTL
     - proved
     - ``make build/lpm_port/equiv/final/passed``, sign-off ``rtl`` and ``equiv``

.. code-block:: text

   PASS  slack        45 of 45 items passed, 437 s
   PASS  clocks       13 of 13 items passed, 1377 s
   PASS  ir           2 of 2 items passed, 1628 s
   FAIL  gatesim      0 of 24 items passed, 1775 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: lpm_arbiter.sv:340: Assertion failed in lpm_tb.dut.u_arbiter.g_lookup[3]: 'assert' failed.
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  mutants      2 of 2 items passed, 2002 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lpm_port (not signed off): 26 passed; failed: gatesim

Every check of the layout passed. The gate-level runs stop at 0 ns on the
invariant assertions of the top's arbiter, which the partition is tested
under: from a random or all-ones start the top's synchronized reset reads
released before any reset edge. That stays open in ``signoff/pending`` until
the top's RTL excludes it.

The slack is thinner than at placement (+40.5 ps after placement repair),
and the flow's last figures lay within 3 ps of sign-off's. The worst path runs
from ``host_tx_data[213]`` through eight XOR gates into ``u_crc_gen.flit[9]``
and carries two hold cells (62 ps), which the port's minimum delay of 0 asks
for at the fast corner.

The views for the top are in ``build/lpm_port/final``: ``lpm_port.lef``, and
``lpm_port_slow.lib``, ``lpm_port_fast.lib`` and ``lpm_port_typical.lib``,
each written with one corner loaded and without the driving cells.

.. image:: lpm_port_r08_routed.png
