brezno_lpm r15: the top's first whole sign-off run
==================================================

The routed top of run r15 (RTL of commit 1d510df, on the partition's hand-off
views of run lpm_port_r11) was given to the whole sign-off in a clean export of
commit b795459 as ``signoff run signoff/brezno_lpm.toml -j 2``, with the
partition's whole run (SIGNOFF PASS) where the top's check of its levels reads
it. The excerpt below is what the run had printed when this record was
written.

.. code-block:: text

   OPEN  size         1 of 2 items passed, 94 s
           fail cells: 62239 cells (at most 51000), buffers and ties aside; 34000 planned
           note: cells inside lpm_port are not counted
   PASS  design       14 of 14 items passed, 119 s
   FAIL  structure    5 of 6 items passed, 158 s
           fail unread_input: 192 unread inputs not listed under [[allow]] what = "unread_input":
           sw_tx_data[0], sw_tx_data[1024], sw_tx_data[1025], sw_tx_data[1026], sw_tx_data[1027] and 187 more
   PASS  equiv        6 of 6 items passed, 825 s
           note: compared only with scan_en = 0
   FAIL  crossings    1 of 2 items passed, 830 s
           fail unlisted/func: 21 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_core_reset_sync.stage2 (core_clk), core_rst_n (asynchronous) to u_port0.core_rst_n ...
   PASS  placement    4 of 4 items passed, 1509 s
   PASS  grid         7 of 7 items passed, 2002 s
   PASS  macros       7 of 7 items passed, 2300 s
   PASS  lvs          7 of 7 items passed, 4721 s

Findings
--------

* The 192 unread inputs are bits 31:0 of each stream's flit, which the
  interface ignores. The configuration now lists them under ``[[allow]]``.
* The 21 crossings are the core reset into the top's reset synchronizer, the
  raw core and PHY resets into each partition's reset pins, where the
  partition's own synchronizers take them (its own whole run checks those), and
  ``scan_clk``, which the clock muxes hold off every register in func. The
  configuration now lists them.
* The cell count stays open against the limit (``brezno_lpm:size``).
* The slack and electrical verdicts of this layout are those of the partial run
  recorded in brezno_lpm_r15_final_views.rst, and are listed in signoff/pending.

Early sign-off of the top then failed its port check on ``core_rst_n`` in
shift, where the constraints cut the resets' hold without bounding their
assertion paths. The shift constraints now bound them by the shift period, and
the early run passes (commit 536b475).

.. image:: brezno_lpm_r15_routed.png
