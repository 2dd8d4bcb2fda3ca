lpm_port r13: layer RC fitted again, route correlation and M1
==============================================================

The partition of run r12 with the wire resistance and capacitance of M2 to M6
fitted again to the kit's extraction of r12's routed layout. Nothing else in
the flow, the constraints or the RTL changed. The flow ran from synthesis on
four threads in about five minutes, and its layout and views are in
``build/lpm_port/final``. The flow is deterministic: run again with r12's
inputs it gave r12's placement exactly.

Route correlation
-----------------

In r12 three of the 200 worst routed paths were estimated more than 5% slow at
global route, all from ``u_power_ctrl.u_pd_sync.stage2`` to ``lane_pd_req``.
The output buffer of each stood 48 to 51 um from its pin, next to the
synchronizer, so the port's own wire ran 50 um on M5 and carried the 10 fF
output load. Global route took that wire down on M3 (31 ohm/um) for 32 to 51 um,
while the router took it straight from the M5 pin on M5 (19 ohm/um). The
estimate's wire delay to the pin was then 18 to 21 ps against 13 to 14 ps
extracted. ``lane_pd_req[3]``, whose wire global route also put on M5, was
within 0.5%.

.. code-block:: text

   lane_pd_req[2]  global route  M2 1.1 um, M3 51.3 um, M4 1.1 um  wire 9.11 fF  port 20.87 ps
                   routed        M5 50.8 um                        wire 7.41 fF  port 14.37 ps

Placing each port's buffer at its pin was tried as the fix at the cause (a
hook after global placement, variants pb and po). It passed the check, but did
not cure these paths. The 50 um wire moved in front of the buffer, where the
estimate gave it 0.19 fF/um against 0.13 to 0.14 fF/um extracted for a lone M5
wire, and ``lane_pd_req`` stayed 7 to 13% slow at global route, now with 50 ps
of slack and outside the 200. With every port buffer moved, the core clock's
tree also grew by about 50 ps, the shift mode's reference register moved later
by 30 ps, and the lane outputs' hold in shift at the fast corner failed
sign-off by 1.5 to 7.5 ps in three runs. Hold repair takes back its buffers on
all 264 lane outputs in every run, r12 included, since the router's timer
reads their hold against the reference pin 24 ps worse than sign-off does on
the same netlist and parasitics, and their setup cannot pay for that.
The hook is therefore not in the flow.

With the fitted RC alone the check passes, but the cause is still in the
layout: the ``lane_pd_req`` buffers stand 15 to 50 um from their pins, and
three of these paths, outside the 200 at 48 to 51 ps of slack, are estimated
7.7 to 11.2% slow.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - paths beyond 5%, of 200
     - 3
     - 0
   * - worst
     - +8.82% (``lane_pd_req[2]``)
     - +2.32% (``lane_tx_data[132]``)
   * - mean
     - +0.79%
     - +0.68%
   * - ``lane_pd_req[1]`` to ``[3]``, outside the 200 in r13
     - +8.50%, +8.82%, +0.47%
     - +11.0%, +7.7%, +11.2%

The ten worst of r13, estimate against extraction:

.. code-block:: text

   lane_tx_data[132]  83.3 against 81.4 ps  +2.32%
   lane_tx_data[241]  81.9 against 80.2 ps  +2.18%
   lane_tx_data[216]  82.5 against 80.8 ps  +2.14%
   lane_tx_data[81]   83.1 against 81.6 ps  +1.91%
   lane_tx_data[48]   80.8 against 79.2 ps  +1.91%
   lane_tx_data[185]  88.8 against 87.3 ps  +1.74%
   lane_tx_data[168]  81.8 against 80.4 ps  +1.73%
   lane_tx_data[108]  81.6 against 80.2 ps  +1.73%
   lane_tx_data[246]  80.7 against 79.4 ps  +1.63%
   lane_tx_data[128]  83.3 against 82.0 ps  +1.60%

Layer RC
--------

The flow's values are those that ``checks/layer_rc.py`` fitted to r12, and the
fit to r13's own extraction is within 5% of them on every routed layer.

.. list-table::
   :header-rows: 1

   * - layer
     - flow, ohm/um
     - fit, ohm/um
     - flow, fF/um
     - fit, fF/um
     - capacitance ratio
   * - M1
     - 70.42 (platform)
     - none
     - 0 (platform)
     - none
     - no signal wire
   * - M2
     - 29.77
     - 29.78
     - 0.1849
     - 0.1923
     - 0.962
   * - M3
     - 31.29
     - 31.29
     - 0.1485
     - 0.1457
     - 1.019
   * - M4
     - 18.03
     - 18.03
     - 0.1365
     - 0.1347
     - 1.013
   * - M5
     - 18.99
     - 18.99
     - 0.1770
     - 0.1749
     - 1.012
   * - M6
     - 11.88
     - 11.87
     - 0.1509
     - 0.1471
     - 1.026

M1
--

The characterization route (``make lpm_port-m1-characterization``) is the same
flow with M1 open to signals, in a variant folder of its own. In ASAP7 M1 holds
the cells' pins and the supply rail of every row, 0.27 um apart, across its
own direction, so a signal can run on M1 for less than a row. Global route
gave M1 15 tracks of demand (0.03%), and the router used it only for pin
stubs: 208 um over 11,186 nets, 9 nm at the median and 0.60 um at most.
Against 0.5 fF rms of residual per net, such stubs do not fix a coefficient.
Two such routes, which differed only in the flow's RC of M1, gave 37.5 and
42.9 ohm/um and 0.273 and 1.258 fF/um. M1 therefore keeps the platform's values,
which no estimate of this partition uses, and the check stays open on M1.

Timing and figures
------------------

``signoff run signoff/lpm_port.toml --only slack,electrical,parasitics -j 4``
on the final layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 361 s
   PASS  parasitics   3 of 3 items passed, 362 s
   PASS  slack        45 of 45 items passed, 363 s
   figures: period_ns=0.909 setup_slack_ns=0.023211 hold_slack_ns=0.001876

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup (func, SS)
     - +26.6 ps
     - +23.2 ps
   * - hold, worst
     - +5.6 ps (shift, FF)
     - +1.9 ps (shift, SS, ``u_crc_gen.flit[104]``), +2.3 ps at ``lane_pd_req[1]`` (shift, FF)
   * - core clock insertion (func, SS)
     - 279 ps
     - 325 ps, skew 34.6 ps
   * - PHY clock insertion (func, SS)
     - 219 ps
     - 245 ps, skew 6.6 ps
   * - placed cells without taps, fill and decap
     - 28,053, 4,775 um2
     - 28,609, 4,800 um2
   * - utilization
     - 55.9%
     - 56.1%
   * - stage margins
     - met
     - met (at most 3.0 ps lost after the tree)

``make lpm_port-figures`` on sign-off's netlist and parasitics passes
utilization, clock, correlation and stages, and fails layer RC on M1 alone.
The partition's whole sign-off was not run. The clock insertion grew by 46 ps
on the core clock and 26 ps on the PHY clock, which the top's tree, balanced to
279 ps, has to follow.

.. image:: lpm_port_r13_routed.png

Whole sign-off
--------------

The partition's whole sign-off run on this layout, from a clean export of commit a21efee with the
top's revised RTL and bench, passed 28 checks and failed record, because the revised bench reports
``bench_home_return_cycles``, which runs/signoff.csv did not hold. Its bench figures were recorded
with ``signoff run signoff/lpm_port.toml --only bench --record`` (commit 95aa4fa), and the whole run
from a clean export of that commit ends in 53 minutes on four jobs:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1885 s
   PASS  drc          3 of 3 items passed, 3000 s
   PASS  mutants      2 of 2 items passed, 3182 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout was built again from scratch from commit 302341f, in a new build folder (the
partition's sources are those of a21efee; the top's flow table assertions and the bench's phases of
design review R26 to R29 came since). The partition's whole sign-off run from a clean export of that
commit ends SIGNOFF PASS in 37 minutes on four jobs, with the same setup (+23.2 ps) and hold
(+1.9 ps) as before, and its record check holds every figure within 2%:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 822 s
   PASS  bench        16 of 16 items passed, 1724 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  mutants      2 of 2 items passed, 2220 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
