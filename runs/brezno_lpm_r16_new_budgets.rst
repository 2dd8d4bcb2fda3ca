brezno_lpm r16: the top on the partition of r12, with its fitted RC and port buffers
===================================================================================

The build folder was lost between sessions, so the committed top of r15 was
first rebuilt from synthesis (commit 028d0c4, 15 minutes on six threads).
Sign-off's slack and electrical checks on it gave r15's figures to the
picosecond (outputs -109.8 ps, setup -72.2 ps, hold +8.3 ps, 34 slew misses
and 11 unbuffered ports), so the flow repeats at a fixed thread count.

Then the top was laid out on the partition of run lpm_port_r12 (the frozen
outline, the new port budgets, its scan pins on the north edge), in three
steps, each judged by ``signoff run signoff/brezno_lpm.toml --only
slack,electrical -j 6`` with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - sign-off slack
     - electrical
   * - t1
     - the first r12 views only
     - stopped once t2 was built
     - stopped
   * - t2
     - the r12 views; the partitions' chain ports on the north edge above each partition; the wire RC per layer fitted to the extraction of the rebuilt r15 in the flow
     - setup +20.2 ps; hold -1.2 ps (shift, fast) on ``sw_wake_hint[0]`` into ``u_port0``
     - 6 input ports meet logic with no buffer: ``core_clk`` and ``phy_clk_0`` to ``phy_clk_2`` at their clock muxes, ``sw_wake_hint[0]`` and ``[5]``
   * - t3 (r16)
     - t2 with a buffer put on each such input port after the last repair of global route (``flow/brezno_lpm/port_buffers.tcl``, 7 buffers with ``scan_mode``)
     - pass: setup +16.8 ps (func, slow), hold +3.8 ps (shift, typical)
     - pass

Both failing pending rows, ``brezno_lpm:slack`` and ``brezno_lpm:electrical``,
were then removed. From t2 on, the lane outputs have 100 ps to spare at the
slow corner (-109.8 ps before), and the worst setup path runs from
``sw_tx_data`` into a column's queue slots, which was -33.9 ps in r15.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - worst setup after placement repair (``report_timing.tcl``, the flow's RC)
     - -17.7 ps (the platform's RC)
     - -89.6 ps: one partition output to ``sw_rx_data``, which counts the partition's clock latency before the tree, and 93 endpoints of the arbiter to -86.5 ps
   * - global route overflow, largest on one edge
     - 63 tracks on 62 edges
     - 579 tracks on 498 edges, at most 4
   * - wires across the band's centre cut, on its usable tracks
     - 2,809 on 3,220 (87.2%)
     - 2,834 on 3,202 (88.5%)
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - sign-off setup (func, slow) and hold
     - -109.8 ps, +8.3 ps
     - +16.8 ps, +3.8 ps
   * - SLVT cells
     - 12.2%
     - 11.8% (14,792 of 125,711)
   * - core clock insertion and skew at the top's registers (``checks/clock_skew.tcl``)
     - 671 ps, 26.0 ps
     - 689 ps (676 to 711), 35.2 ps
   * - widest channel between partitions
     - 89.1 um
     - 89.1 um

.. image:: brezno_lpm_r16_routed.png
