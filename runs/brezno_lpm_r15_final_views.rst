brezno_lpm r15: the committed RTL on the partition's new outline
================================================================

The partition's final views changed after r14: its outline is now 94.5 x
188.46 um (94.608 x 188.73 before) and its pins moved, so a layout of the old
outline no longer meets the partition's pins (sign-off's extraction could not
order 2,002 nets of r14's layout, among them those at the partition pins). ``make
brezno_lpm-views`` took the new views, and this run is the top on them with
the RTL of 1d510df (the crossbar's register stage, seventeen top chains). Two
flow changes came with it: each clock mux takes the orientation of the row it
is fixed in (the new outline put the core clock's mux on a flipped row, which
failed the legalizer's row check), and each PHY-clocked partition scan input
gets two delay cells instead of one. ``make -f flow/brezno_lpm/flow.mk
brezno_lpm-final TOP_VARIANT=r15`` took 14 minutes on five threads from
synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - worst setup after placement repair (``report_timing.tcl``)
     - -139.7 ps
     - -17.7 ps (TNS -84 ps, 14 endpoints, all in the arbiter)
   * - global route overflow, edges short of tracks
     - 68, 0
     - 63, 0
   * - wires across the band's centre cut, on its usable tracks
     - 3,120 on 3,205 (97.4%)
     - 2,809 on 3,220 (87.2%), every layer under its tracks
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - final setup (slow), core clock and PHY clocks
     - -11.4 ps
     - -67.2 ps and -114.6 ps, TNS -20,755 ps
   * - final hold (fast)
     - -5.8 ps
     - +5.7 ps
   * - cells without taps and fill, area
     - 128,687, 17,279 um2
     - 129,401, 17,249 um2
   * - SLVT cells, delay cells
     - 11.7%, 18,883
     - 12.2%, 19,148

Hold meets at both corners. Setup fails on port paths alone, most of them
across a partition's edge; by kind, from the routed layout and its parasitics
at the slow corner:

.. code-block:: text

   u_portN/lane_pd_req  -> lane_pd_req            -78.8 to -114.6
   sw_wake_hint         -> u_portN/host_wake_hint  -79.4
   sw_tx_data           -> a column's tx_ready      -61.8, held_count -60.2
   u_portN/scan_out     -> scan_out                 -47.4
   u_portN/lane_tx_data -> lane_tx_data             -42.4, 775 endpoints
   sw_tx_data           -> a column's slots         -33.9

Five endpoints inside the top miss by under 8 ps (the arbiter's, one of them
into the crossbar).

Sign-off
--------

``signoff run signoff/brezno_lpm.toml --only slack,electrical -j 2 --out
build/h_top/so_slack`` on this layout, extracted afresh, the partition by its
final views:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup
     - worst hold
     - slew misses
   * - func, slow
     - -109.8 ps (``u_port3`` to ``u_port5`` to their lane pins)
     - +34.7 ps
     - 34
   * - func, typical
     - +81.8 ps
     - +24.0 ps
     - 2
   * - func, fast
     - +170.4 ps
     - +8.3 ps
     - 0
   * - shift, slow
     - +6,732 ps
     - -84.4 ps, ``core_rst_n`` into its synchronizer
     - 34
   * - shift, typical
     - +7,097 ps
     - -63.0 ps, the same
     - 2

Sign-off's figures are a setup slack of -109.8 ps and a hold slack of -84.4
ps, 51 minutes on two threads. No capacitance miss at any corner. Eleven ports
reach logic with no buffer: the clock ports at their fixed muxes, and a few
``sw_tx_data`` bits whose port buffers repair removed. The slew misses are the partitions'
``scan_out`` pins, which the new outline puts on the partitions' east edges
halfway up, in the 2.7 um channels that hold no rows, so the top can place
no buffer by them and the partition's own driver takes the wire down to the
south pins. The shift hold miss is a removal check that the shift constraints
left on the asynchronous resets; b6d6716 takes it off as the functional
constraints do.

Findings
--------

* The lane outputs fail on the partition's own delay: ``u_port4`` gives
  ``lane_pd_req`` 565 ps after its PHY clock pin, the pin's clock comes 143 ps
  after the port's edge (a buffer, the mux and one tree buffer), and the top's
  budget of 350 ps outside leaves 451 ps for both. The partition's constraints
  allow its lane outputs 450 ps outside, 100 ps more than the top's limit, so
  the two levels' budgets cannot both be met.
* ``sw_wake_hint`` into a partition has the 40 ps between the top's 410 ps
  and the partition's 450 ps outside for the 70 um of band and an OR gate.
* The switch inputs reach a column's queue count and ``tx_ready`` through the
  intake's kind decode with 410 of the 909 ps outside, and miss by 62 ps.
* The arbiter's 14 endpoints at placement are its lookup stages' read of the
  flow table; routed, all but four meet.

.. image:: brezno_lpm_r15_placed.png

.. image:: brezno_lpm_r15_routed.png
