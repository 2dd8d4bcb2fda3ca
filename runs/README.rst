Runs
====

One row per run that decided something, failed runs included. Each run has a record beside this file with the report lines, the diagnosis and the fix. Slack figures are in ps at the slow corner (SS, 0.63 V, 100 C) unless the record says otherwise, and area is the standard-cell area in um2 without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - lpm_port_r01_stand_in
     - partition
     - detailed placement
     - -1,939
     - -59,602
     - not run
     - 0.0997
     - not run
     - 2,089
   * - lpm_port_r02_power_stand_in
     - partition
     - detailed placement
     - +56
     - 0
     - not run
     - 0.0998
     - not run
     - 3,774
   * - lpm_port_r03_first_rtl
     - partition
     - detailed placement
     - +34
     - 0
     - not run
     - 0.0988
     - not run
     - 3,824
   * - lpm_port_r04_committed_rtl
     - partition
     - detailed placement
     - +44
     - 0
     - not run
     - 0.0986
     - not run
     - 3,829
   * - lpm_port_r05_fifo_depth8
     - partition
     - detailed placement
     - +33
     - 0
     - not run
     - 0.0991
     - not run
     - 3,915
   * - lpm_port_r06_first_route
     - partition
     - whole sign-off
     - +33
     - 0
     - -2.5 (shift, fast)
     - 1
     - 43
     - 4,772
   * - lpm_port_r07_shift_hold_m2_rails
     - partition
     - sign-off of timing, crossings, drop and DRC
     - +27
     - 0
     - +5.1 (shift, fast)
     - 5
     - 0
     - 4,790
   * - lpm_port_r08_committed_rtl_route
     - partition
     - whole sign-off
     - +19
     - 0
     - +6.3 (func, fast)
     - 11
     - 0
     - 4,811
   * - lpm_port_r09_power_ctrl_last_lane
     - partition
     - whole sign-off, open on the gate-level bench only
     - +27
     - 0
     - +5.1 (shift, fast)
     - 5
     - 0
     - 4,790
   * - lpm_port_r10_fitted_layer_rc
     - partition
     - sign-off of slack and limits, a trial
     - +28
     - 0
     - +3.0 (shift, fast)
     - 7
     - not run
     - 4,745
   * - lpm_port_r11_handoff
     - partition
     - whole sign-off, passed
     - +27
     - 0
     - +5.1 (shift, fast)
     - 5
     - 0
     - 4,790
   * - lpm_port_r12_frozen_outline
     - partition
     - whole sign-off, passed
     - +27
     - 0
     - +5.6 (shift, fast)
     - 3
     - 0
     - 4,775
   * - lpm_port_r13_layer_rc_refit
     - partition
     - whole sign-off, SIGNOFF PASS with 29 checks (commit 95aa4fa)
     - +23
     - 0
     - +1.9
     - 5
     - 0 (sign-off)
     - 4,800
   * - lpm_port_r14_link_reset_mend
     - partition
     - link reset synchronized in the merge stage, link control flits of a dropped link dropped, 909 ps crossing bound; whole sign-off, SIGNOFF PASS with 28 checks (commit 6a869cd)
     - +21
     - 0
     - +7.8
     - not recorded
     - 0 (sign-off)
     - 4,785
   * - lpm_port_r15_fifo_write_reset
     - partition
     - transmit FIFO's write side reset with the merge stage, lane outputs held 20 ps longer in the layout's shift constraints; whole sign-off, SIGNOFF PASS with 28 checks (commit 7824945); the first build, without the lane output change, failed slack on shift-mode hold (-4.0 ps)
     - +17
     - 0
     - +4.4
     - not recorded
     - 0 (sign-off)
     - 4,867
   * - lpm_port_r16_read_pointer_hold
     - partition
     - transmit FIFO's read pointer held for the write side, the tree stage's hold repair in full, wires estimated before each mode's budgets, lane power-down synchronizers at their pins; whole sign-off, SIGNOFF PASS with 28 checks (commit 692b677); a trial build of the new RTL on r15's flow failed slack on shift-mode hold (-1.2 ps)
     - +19.9
     - 0
     - +8.4
     - 3
     - 0 (sign-off)
     - 4,898
   * - brezno_lpm_r01_guides
     - top
     - detailed placement
     - -695
     - -256,034
     - not run
     - not run
     - not run
     - not kept
   * - brezno_lpm_r02_band70
     - top
     - global route
     - -594
     - -168,853
     - not run
     - 287,562
     - not run
     - 13,769
   * - brezno_lpm_r03_band100
     - top
     - global route
     - -732
     - -271,875
     - not run
     - 211,640
     - not run
     - 14,062
   * - brezno_lpm_r04_committed
     - top
     - global route
     - -627
     - -189,414
     - not run
     - 217,120
     - not run
     - 13,604
   * - brezno_lpm_r05_centre_lookup
     - top
     - detailed placement
     - -55
     - -3,097
     - not run
     - not run
     - not run
     - 13,961
   * - brezno_lpm_r06_centre_gap
     - top
     - global route
     - -34
     - -559
     - -579
     - 226
     - not run
     - 13,057
   * - brezno_lpm_r07_clock_muxes
     - top
     - global route
     - -190
     - -6,860
     - -210
     - 66
     - not run
     - 12,945
   * - brezno_lpm_r08_limited_vt
     - top
     - clock tree
     - -166
     - -5,069
     - not reached
     - not run
     - not run
     - 12,827
   * - brezno_lpm_r09_arbiter_region
     - top
     - global route
     - -134
     - -5,762
     - +8.5
     - 16,051
     - not run
     - not kept
   * - brezno_lpm_r10_lane_hold
     - top
     - global route
     - -116
     - -4,605
     - -247.6
     - 34
     - not run
     - not kept
   * - brezno_lpm_r13_routed (r11)
     - top
     - GDS
     - -208
     - -50,274
     - -20.5
     - 35
     - 0
     - 14,748
   * - brezno_lpm_r13_routed (r12)
     - top
     - global route
     - -312
     - -3,439
     - +12.0
     - 20,874
     - not run
     - not kept
   * - brezno_lpm_r13_routed
     - top
     - GDS
     - -61
     - -1,782
     - -13.0
     - 30
     - 0
     - 16,480
   * - brezno_lpm_r14_bus_stage
     - top
     - GDS
     - -11
     - -46
     - -5.8
     - 68
     - 0
     - 17,279
   * - brezno_lpm_r15_final_views
     - top
     - GDS
     - -115
     - -20,755
     - +5.7
     - 63
     - 0
     - 17,249
   * - brezno_lpm_r15_signoff
     - top
     - whole sign-off
     - -110
     - see record
     - +8.3
     - 63
     - see record
     - 17,249
   * - brezno_lpm_r16_new_budgets
     - top
     - whole sign-off, stopped: 20 checks passed on four jobs, size open; its constraint audit cannot end within a session
     - +17
     - 0
     - +3.8 (shift, typical)
     - 579
     - 0 (router)
     - see record
   * - brezno_lpm_r16_flat_timing
     - top with the partitions' netlists, flat
     - flat timing, both modes, slow and fast
     - +17
     - 0
     - +4.9 (func, fast)
     - no new layout
     - no new layout
     - no new layout
   * - brezno_lpm_r17_revised_table
     - top
     - global route, eight floorplan trials of the revised flow table and clock tree trials
     - -33.3 placed (trial 4)
     - see record
     - not run
     - 13,382 to about 600
     - two trials routed, 0
     - see record
   * - brezno_lpm_r18_routed
     - top
     - GDS; sign-off's slack and electrical checks pass; the other checks in runs of their own
     - +22.0
     - 0
     - +1.3 (shift, fast)
     - 527
     - 0 (router)
     - see record
   * - brezno_lpm_r20_refit
     - top
     - GDS on the refitted wire RC; whole sign-off: 29 checks pass, record fails (figures recorded by a partial run); clock skew missed
     - +12.7
     - 0
     - +6.0 (shift, fast)
     - 793
     - 0 (sign-off, 360 of 1,800 windows)
     - 12,884
   * - brezno_lpm_r21 (in the r20 record)
     - top
     - GDS with smaller clock-tree leaf clusters; sign-off's slack and electrical checks only; skew 28.9 ps
     - +18.7
     - 0
     - +4.5
     - not recorded
     - not run
     - not recorded
   * - brezno_lpm_r22 (in the r23 record)
     - top
     - GDS with a reset synchronizer in each column; sign-off's slack, electrical, crossings and routing pass; the whole run stopped at gatesim (an assertion at time 0) and the bench's new phase (ready high at the first edge in reset)
     - not recorded
     - 0
     - not recorded
     - 348
     - 0 (router)
     - not recorded
   * - brezno_lpm_r23_column_resets
     - top
     - GDS with the ready output gated by the column's synchronized reset, on partition r14; the whole sign-off run had passed slack, ir, lvs, bench and the other checks listed in the record, and had not ended (audit, DRC, mutants; gate-level simulation had passed); the early run passes sdc, constrained and exceptions; levels passes in a run of its own on the partition's whole run (SIGNOFF PASS) on the same GDS at ddc08c7
     - +8.9
     - 0
     - +3.2 (shift, fast)
     - 284
     - 0 (router); sign-off drc not ended
     - not recorded
   * - brezno_lpm_r24_lane_output_hold
     - top
     - GDS on partition r15 with a delay cell on every partition lane output, the routed repair aimed at 15 ps and two routed edits; slack and 17 other checks pass in a run of their own, no whole sign-off run; two earlier builds failed slack (setup -4.7 ps and shift hold -8.2 ps, then setup -2.9 ps and hold -0.3 ps)
     - +0.8
     - 0
     - +0.2
     - 383
     - 0 (router); sign-off drc not run
     - 12,942
   * - brezno_lpm_r25_extraction_estimates
     - top
     - GDS on partition r16, wire estimates with the extraction rules from the tree on, input buffers back before the tree stage, no routed edits; slack and 18 other checks pass in a run of their own, no whole sign-off run; three trials of the tree stage's margin, placed setup and overflow not kept (two failed hold)
     - +14.5
     - 0
     - +8.4
     - 273 (global route's own); 916 into detailed route
     - 0 (router); sign-off drc not run
     - 12,872
