lpm_port r09: the power controller's last-lane change
======================================================

Commit e0930f7 changed ``rtl/lpm_power_ctrl.sv``: a repeated request on the
last lane, which no lane can answer, is ignored. The flow of commit 1dfb9e6
saw the new content and ran from synthesis to the views in 4.5 minutes on four
threads, and the routed netlist was proved equal to the RTL in 25 s. Run r11
repeated this layout byte for byte on the next commit and is the hand-off.

The netlist and the DEF are byte for byte those of run r07, whose synthesis
had read the same edit from the working tree before it was committed, so the
flow repeats exactly on the same sources.

The whole sign-off ran as ``signoff run signoff/lpm_port.toml -j 4 --record
--out build/signoff_lpm_port`` in a clean export of ``HEAD`` whose ``build``
is the project's, and took 38 minutes (6 GB). Its figures replace r08's in
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  clocks       13 of 13 items passed, 2151 s
   OPEN  gatesim      0 of 24 items passed, 2098 s
   SIGNOFF OPEN lpm_port (not signed off): 26 passed; open: gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (8f4a443)
     - r09 (e0930f7)
   * - synthesized cells
     - 19,391
     - 19,085
   * - placed cells without taps and fill
     - 29,063
     - 28,645
   * - standard-cell area
     - 4,811 um2
     - 4,790 um2
   * - core
     - 92.448 x 186.570 um
     - 92.340 x 186.300 um
   * - setup (func, SS)
     - +19.2 ps
     - +27.0 ps
   * - hold, worst
     - +6.3 ps (func, FF)
     - +5.1 ps (shift, FF)
   * - static drop
     - 0.40%
     - 0.36%
   * - clock slew at the registers (TT)
     - 50.3 ps
     - 40.0 ps
   * - power
     - 43.3 mW
     - 43.4 mW
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst setup paths still run from ``host_tx_data`` into ``u_crc_gen``, now
with one delay cell each. The only open check is the gate-level bench, which
stops at 0 ns on the top's arbiter assertions as in r08.

.. image:: lpm_port_r09_routed.png
