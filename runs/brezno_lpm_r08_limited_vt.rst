brezno_lpm r08: the limited threshold flavour in repair
=======================================================

The arbiter's and the flow table's worst paths in r06 and r07 are 25 to 30
gates with wires of a few femtofarads, so placement can take little more off
them. The plan allows up to 35% of a level's cells in SLVT. From this run on
the layout's repair may take SLVT cells as well (``TOP_VTS`` in
``flow/brezno_lpm/flow.mk``), while synthesis still maps to RVT and LVT alone.
The run is r07's flow with that change.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - worst setup slack after placement repair
     - -189.5 ps
     - -165.9 ps
   * - arbiter and flow table paths
     - -112.3 ps
     - -91.3 ps
   * - SLVT cells after placement
     - 0
     - 6,621 of 83,133 (8.0%), 632 um2

SLVT took 21 ps off the flow table's read and stays well inside the plan's
share, so it is kept. The run was stopped in the tree stage, since the
``sw_port_state`` branch (-165.9 ps) still needed its own fix.
