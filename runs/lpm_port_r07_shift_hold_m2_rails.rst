lpm_port r07: hold in both modes, M2 rails
==========================================

The fixes of run r06 in one run, on the flow of commit a593b84: hold repaired
with the shift constraints loaded as a second mode beside func, after the tree
and again at global route, chains kept off the synchronizers' first stages,
and the grid's rails doubled on M2 and fed from there. The crossings and the
unread configuration bits were listed in the sign-off configuration. The
layout was judged by ``signoff run ... --only
slack,electrical,crossings,structure,drc,ir`` (23 minutes).

The run's synthesis read ``rtl/lpm_power_ctrl.sv`` from the working tree,
where another change was still in progress, so its netlist (19,085 cells) is
not that of any commit. Since then the flow takes the partition's sources from
a commit (``LPM_PORT_REV``, default ``HEAD``) and copies them to
``build/lpm_port/rtl``, with the commit that last changed them in
``build/lpm_port/rtl/commit``. The layout still decided the grid and the hold
repair, which do not depend on that edit.

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - hold cells after the tree, both modes
     - 4,245
     - 4,920
   * - hold at the tree after repair
     - +3.8 ps at the end of the flow
     - +10.0 ps at the tree, +8.9 ps at the end of the flow
   * - sign-off hold, worst mode and corner
     - -2.5 ps (shift, FF)
     - +5.1 ps (shift, FF)
   * - sign-off setup (func, SS)
     - +32.9 ps
     - +27.0 ps
   * - static drop, sign-off
     - 0.79% VDD, 0.82% VSS
     - 0.36%
   * - static drop, the flow's own analysis at SS
     - 2.51%
     - 1.11%
   * - DRC (sampled windows)
     - 43 V1.S.3
     - 0
   * - crossings
     - 41,046 unlisted
     - all listed, 6 of 6 items passed
   * - router violations, global route
     - 0, one gcell edge over the adjusted capacity
     - 0, five edges over it by one track each, with free tracks

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  electrical   13 of 13 items passed, 555 s
   PASS  slack        45 of 45 items passed, 556 s
   PASS  crossings    6 of 6 items passed, 689 s
           note: listed with a reason, and not verified: other/core_rst_n
   PASS  ir           2 of 2 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1382 s

The second rail takes one of the seven M2 tracks of a row, the one on the
row's edge, and detailed route still ends clean.

.. image:: lpm_port_r07_routed.png
