brezno_lpm r05: the lookup at the band centre
=============================================

Run r04 missed 909 ps by 627 ps because the lookup stages sat in the stream
columns while the flow table and arbiter sat at the centre, so a request, its
grant and the next lookup crossed half the strip twice in one cycle. The RTL
of commits 8f4a443 and 786522c moves the lookup stages, their entry
forwarding and the destination rule to the arbiter at the centre, sends each
accepted flit's flow number and kind to the centre through a register, and
registers every path that leaves the centre at its far end (the grant in the
column's broadcast register and the destination's select, the steering wake,
and a copy of the core reset in every column). The transmit latency rises from
six to seven cycles, within the limit of 8. The constraints of 45b4e39 cut the
scan clock pin in func, whose only ends were the clock muxes' gating checks
(-431 ps in a first placement of this RTL). The run was ``make -f
flow/brezno_lpm/flow.mk brezno_lpm-place brezno_lpm-reports`` on four
threads, 11 minutes, with the partition's stand-in views of run r04.

.. list-table::
   :header-rows: 1

   * - figure
     - r04, lookup in the columns
     - r05, lookup at the centre
   * - synthesized cells
     - 62,929 (14,306 registers)
     - 59,446 (14,678 registers)
   * - placed cells without taps
     - 93,290
     - 90,878, of them 31,695 buffers (6,272 at the ports)
   * - worst setup slack after placement repair
     - -627 ps
     - -55 ps (-6.0% of 909 ps)
   * - total negative slack, failing endpoints
     - -189,414 ps, 747
     - -3,097 ps, 161
   * - global placement overflow
     - 0.0986
     - 0.0969
   * - nets across the band's centre cut, on 2,965 usable tracks
     - 3,353
     - 3,714 (1,089 of the flow table)
   * - bench, twelve runs
     - pass, latency 6
     - pass, latency 7, 0.9998 flits per cycle

Failing endpoints by unit, from ``report_timing.tcl``:

.. code-block:: text

   from -> to                       endpoints   worst ps
   crossbar -> crossbar                   74      -55.0
   arbiter -> arbiter                     77      -44.6
   port -> partition                       2      -17.9
   arbiter -> column                       6      -15.4
   arbiter -> crossbar                     2       -2.4

The worst path runs from a destination column's registered select
(``u_crossbar.g_column[3].select_stream[0]``) through the 224-bit
multiplexer to the destination register, a fan-out of 224 that repair left
slow. The centre's own paths now end at -44.6 ps, inside the gate of -5% of
the period. The two port paths are ``core_rst_n`` into ``u_port0`` and
``u_port5``, where the partition's view takes most of the reset bound.

What is still open
------------------

* The top misses the RTL gate of -45 ps by 10 ps on the destination
  multiplexers. Replicating the select register by byte, or the spare
  mid-strip bus stage (``CROSSBAR_BUS_STAGE``, latency 8), are the next
  steps; neither was run.
* The band still overflows at the centre: M2 104%, M3 103% and M4 100% of
  the band's tracks are used, and 3,714 nets cross the centre cut on 2,965
  tracks. The flow table's 31,600 cells fill the centre, and every crossing
  wire passes over them. Splitting the table into two halves beside the
  centre, or widening the band there, was not tried.
* The synthesized count of 59,446 is above the limit of 51,000.
* No clock tree, detailed route or hold analysis was run.

.. image:: brezno_lpm_r05_placed.png

.. image:: brezno_lpm_r05_congestion.png
