Results
=======

These are the reference tables of the routed partition and top. Each table is written by ``checks/result_tables.py`` (``make result-tables``) from the outputs that ``make lpm_port-figures brezno_lpm-figures`` leave in ``build/figures``, and names the runs it was made from. The generator refuses a data file that is newer than its level's log, since a bad case of ``make figure-cases`` writes its own paths and endpoints into the same folder. The tables below come from the partition's run lpm_port_r13 and the top's run brezno_lpm_r20.

Resistance and capacitance per layer
------------------------------------

The flow's wire resistance and capacitance per um are the platform's ``setRC.tcl`` as overridden by each level's ``layer_rc.tcl``. The fit comes from OpenRCX's extraction of the routed layout with the kit's ``rcx_patterns.rules`` (``checks/extract_parasitics.tcl``). ``checks/layer_rc.py`` reads the length of every routed signal net on each layer and its via count from the DEF, and the total resistance and capacitance of the same net from the extracted SPEF. A least-squares fit over all nets gives each layer's capacitance per um and, with one term per via cut, its resistance per um. Nets with a wider routing rule, such as the clock trunks, are left out. A layer needs 100 um of signal wire to be fitted. The difference is the flow's value over the fit, less one, and the check allows 5%.

The partition is fitted on M1 to M6 and the top on M2 to M7. No signal wire of either level runs on M1, so the partition's M1 row stays empty until it is fitted on the partition's characterization route with M1 open to signals (``make lpm_port-m1-characterization``). The generator takes the layers that the level's own log leaves without a fit from that route's ``layer_rc.log``, named by ``RESULTS_M1_LAYER_RC``, and marks their rows.

.. include:: results/layer_rc.rst

Setup margins of placement, clock tree and global route
-------------------------------------------------------

Each stage's repair aims at a setup margin, so that the slack that the later stages lose is already in hand. ``checks/stage_slack.tcl`` times the routed design's 200 worst setup endpoints in func at the slow corner with the extracted parasitics, then times the same endpoints in the databases of placement (``3_place.odb``, ideal clocks), the tree (``4_cts.odb``) and global route (``5_1_grt.odb``), each with the flow's wire resistance and capacitance and the estimate of that stage. The loss of a stage is its slack less the routed slack, endpoint by endpoint. The table gives the margin that the flow sets for the stage, the loss at the worst slack of each, and the mean and worst loss over the 200 endpoints with the number beyond the margin. The last column is the margin that would have covered every one of the 200. The loss at each endpoint is listed in ``doc/results/stage_endpoints.tsv``.

Placement is timed before the clock tree and before hold repair. In runs lpm_port_r12 to lpm_port_r15, brezno_lpm_r16, brezno_lpm_r18, brezno_lpm_r20, brezno_lpm_r23 and brezno_lpm_r24 nearly all of the 200 endpoints lost more than the placement margin of 40 ps, which *Plan*, "Timing budgets", sets for the clock derate that paths across a partition edge see once the tree is built, although the loss at the worst slack stayed within it. A negative loss is slack gained after the stage.

.. include:: results/stage_margins.rst

Global route against extraction
-------------------------------

``checks/route_correlation.tcl`` takes each level's 200 worst setup paths in func at the slow corner, timed with the extracted parasitics, and times the same paths again on the global-route estimate in the database after global route, with the flow's wire resistance and capacitance. The difference is the estimate over the extracted delay, less one, and the check allows 5%. The ten paths with the largest difference are listed below the summary.

.. include:: results/correlation.rst

On run brezno_lpm_r20 three of the top's 200 paths are beyond 5%, all of them ``sw_tx_data`` inputs into the column of stream 3, next to the band's centre, where the global-route estimate reads 5.0% to 6.5% over the extracted delay. On run brezno_lpm_r18 every one of the 200 read short in the global-route database, because the routed design's repair put hold cells on these input paths after global route, so that the database that global route left did not hold them; the same repair showed in the stage margins as the global-route stage's loss at those endpoints. Run brezno_lpm_r20 repairs hold after detailed route only where it misses, which put no cell in, and its wire capacitance is fitted again on r18's extraction. In the stage margins of r20 the tree stage loses 65.0 ps at one endpoint, an ``sw_tx_data`` input on which global route's hold repair puts delay cells after the tree stage has timed it; that these cells make the loss is inferred and was not traced. On run brezno_lpm_r23 three paths are again beyond 5%, ``sw_tx_data`` inputs into stream columns, the worst +9.63% into the column of stream 1, and on run brezno_lpm_r24 three, the worst -8.03% from ``sw_tx_valid[0]``. The stage check kept, at the earlier stages, the first path that timing returned for an endpoint, one from each path group, until commit 37eb858. At the stream columns' ``queue_ready`` registers, which take ``core_rst_n`` through the synchronizer's scan bypass mux under its 909 ps bound, that was the reset's max-delay path, so r23's tree stage and global route read 635.3 ps and 568.0 ps more slack there than the routed design. With the least slack over the groups, r23 rebuilt loses at most 41.4 ps after the tree and meets the margin after global route. On r24 the tree stage loses 51.9 ps at an ``sw_tx_data`` input into a stream column, where the routed path carries a delay cell from global route's hold repair (32.1 ps at ``g_stream[4].u_column.g_slot[1].body[101]``) and the register's clock arrives 35.5 ps earlier than the tree stage estimated. The partition's tree stage loses 58.8 ps on r15 (21.4 ps on r14) at an input path from ``host_tx_data`` into the CRC stage, to which global route's hold repair adds two delay cells (66.8 ps) after the tree stage has timed it; why hold misses there under global route's estimate was not traced.
