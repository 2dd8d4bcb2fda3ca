lpm_port r11: hand-off on commit b8c9754
========================================

Commit 1d510df turned on the crossbar's register stage in ``rtl/lpm_pkg.sv``,
one of the partition's sources, and b8c9754 changed the bench, so the flow ran
again from synthesis with the flow as of commit b8c9754 (4.6 minutes on four
threads). The constant is read only by the top, and the netlist and the DEF
came out byte for byte those of run r09. The routed netlist was proved equal
to the RTL again. This layout and its views in ``build/lpm_port/final`` are the
partition's hand-off.

The whole sign-off ran in a clean export of ``HEAD`` (b8c9754) as
``signoff run signoff/lpm_port.toml -j 4 --record --out
build/signoff_lpm_port`` and took 40 minutes (6 GB). With the top's invariant
assertions now held until both of its resets are released, the gate-level runs
pass, and every check that applies to the partition passed.

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 684 s
   PASS  slack        45 of 45 items passed, 948 s
   PASS  clocks       13 of 13 items passed, 1923 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  gatesim      24 of 24 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF PASS lpm_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 19,085, of them 6,892 registers
   * - placed cells without taps and fill
     - 28,645, 4,790 um2, 60.9% of the core with the SRAMs
   * - core and die
     - 92.340 x 186.300 um, die 94.500 x 188.460 um
   * - setup (func, SS)
     - +27.0 ps
   * - hold, worst
     - +5.1 ps (shift, FF), +9.0 ps (func, FF)
   * - static drop
     - 0.36% (2.5 mV) against 0.5%
   * - DRC, router violations
     - 0, 0
   * - clock slew at the registers (TT)
     - 40.0 ps against 60
   * - power
     - 43.4 mW, the transmit latency now eight cycles with the crossbar's stage

.. image:: lpm_port_r11_routed.png
