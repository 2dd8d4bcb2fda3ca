lpm_port r10: signal layers fitted to extraction, a trial
=========================================================

The project's layer check on run r09 found the platform's wire values, which
every estimate of the flow uses, up to 1.55 times the kit's extraction (M2
resistance) and 1.32 times (M4 capacitance). This trial ran r09's sources and
settings as the variant ``rcfit`` with the fitted values of M2 to M6
(``flow/lpm_port/layer_rc.tcl``):

.. code-block:: text

   make lpm_port-final LPM_PORT_VARIANT=rcfit LAYER_PARASITICS_FILE=$PWD/flow/lpm_port/layer_rc.tcl
   signoff run signoff/lpm_port.toml -D final=build/lpm_port/final_rcfit --only slack,electrical -j 4 --out build/lpm_port/signoff_r10

The flow took 3.7 minutes and the sign-off of slack and limits 4 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r09, the platform's values
     - r10, fitted values
   * - delay cells for hold
     - 4,808
     - 4,322
   * - standard-cell area
     - 4,790 um2
     - 4,745 um2
   * - global route
     - 5 gcell edges over the adjusted capacity
     - 7 edges, all with free tracks
   * - sign-off setup (func, SS)
     - +27.0 ps
     - +27.9 ps
   * - sign-off hold, worst
     - +5.1 ps (shift, FF)
     - +3.0 ps (shift, FF)
   * - final report, setup and hold
     - +22.8 ps, +8.9 ps
     - +19.9 ps, +7.4 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        45 of 45 items passed, 235 s
   figures: period_ns=0.909 setup_slack_ns=0.027892 hold_slack_ns=0.003037

With the lighter wires, hold repair placed a tenth fewer delay cells and
setup came out the same. The hand-off stays with r09, whose views the top was
already reading and whose whole sign-off is done: a new one would take 38
minutes for 45 um2 and 2 ps less hold. The fitted values go into the next run
from synthesis, and the layer check then has to read
``flow/lpm_port/layer_rc.tcl`` as the partition's wire values.

.. image:: lpm_port_r10_routed.png
