lpm_port r05: FIFO_DEPTH 8
==========================

The partition at commit 505176c came out at 20,142 placed cells (run r04),
well below the plan's estimate of 28,000. The asynchronous FIFOs move the size
most, and the specification accepts a depth of 6 to 8 with throughput
unchanged, so ``FIFO_DEPTH`` was raised from 6 to 8, the value nearest the
estimate. The bench had measured 0.9998 data flits per ``phy_clk`` cycle at a
depth of 6 (``signoff run --only bench`` on the top, ``test=workload``), so the
depth was not needed for throughput. ``make lpm_port-ci`` passed every check in
159 s on four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 6 (r04)
     - depth 8 (r05)
   * - synthesized cells
     - 17,334
     - 19,395
   * - registers
     - 5,858
     - 6,892
   * - placed cells without taps
     - 20,142
     - 22,500 (18,052 RVT, 4,448 LVT, no SLVT)
   * - core
     - 90.126 x 181.710 um
     - 92.448 x 186.570 um
   * - placed utilization
     - 57.7%
     - 57.7%
   * - chains
     - 7 x 478 on ``core_clk``, 5 x 498 to 501 on ``phy_clk``
     - 7 x 552 on ``core_clk``, 5 x 602 to 604 on ``phy_clk``
   * - worst setup slack after placement repair
     - +44 ps
     - +33 ps (``worst slack max 32.94``, ``3_4_place_resized.log``), TNS 0
   * - global placement overflow
     - 0.0986
     - 0.0991
   * - equivalence with the RTL
     - both netlists proved
     - both netlists proved (9 s and 21 s)

The synthesis estimate with ideal clocks missed 909 ps by 73 ps on the path
from ``host_tx_data`` into ``u_crc_gen`` (FLOW-040), and placement repair,
which aims 40 ps past the port budgets, closed it. Even at depth 8 the
partition stays about 5,500 cells below the estimate, so the planned size is
corrected to about 22,500 placed cells in the plan.

.. image:: lpm_port_r05_placed.png
