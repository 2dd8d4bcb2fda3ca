lpm_port r01: flow trial on a stand-in body
===========================================

The partition body was still empty, so a throw-away body outside the
repository (two ``lpm_sram_bank`` instances, reset synchronizers, two
``lpm_sync`` crossings, a clock gate and about 2,000 flops) took the flow from
synthesis to detailed placement, with every check. Its CRC is one stage over
224 bits, so its timing says nothing about the design.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 10,640 (2,064 registers), 7,139 um2 with the SRAMs
   * - core
     - 77.868 x 172.260 um, sized for 55.9%
   * - placed utilization
     - 57.2% (floorplan check)
   * - chains
     - 9 on ``core_clk`` (168 to 171 flops), 3 on ``phy_clk`` (174, 175)
   * - worst setup slack after placement repair
     - -1,939 ps (the stand-in's CRC)
   * - equivalence, placed netlist against the stand-in
     - proved in 8 s
   * - synthesis to the last check
     - about 60 s

Findings and fixes
------------------

* The north edge got 530 pins on 769 free M5 tracks between the SRAM columns,
  and the pin script asked for a free track between pins. Pins may now sit on
  neighbouring tracks, which the M5 spacing allows.
* With the delay cells ``HB*xp67`` freed for hold repair, port buffering took
  ``HB1xp67`` as its buffer (``Inserted 509 HB1xp67_ASAP7_75t_L input
  buffers``). They are barred again and listed apart, to be freed only for hold
  repair; port buffers are now ``BUFx3``.
* After placement repair the chain trace stopped at some flops: repair had put
  pairs of inverters between a ``QN`` and the next ``SI``. The floorplan check
  now follows buffers and inverters.
* The functional constraints left the scan ports without a delay, so
  ``check_setup`` found 24 unconstrained ends (``scan_out[*]`` and the first
  ``SI`` of each chain). They now get a zero delay on ``core_clk``.
* In shift mode OpenSTA passes no edge through a clock gate that ``scan_en``
  holds open, so the gated registers read as unclocked (768 ends). The setup
  check holds shift mode to its names only; sign-off times those registers.
* The global placement, before legalization, has cells inside the SRAM halos,
  so the floorplan check runs on the detailed placement only.
