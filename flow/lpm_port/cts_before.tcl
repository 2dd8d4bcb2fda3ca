source [file join $::env(LPM_ROOT) flow scan_common.tcl]

# the tree runs on M4 to M6, so its wires are estimated on M5 in place of the platform's average
set_wire_rc -clock -layer M5
# signal wires on the M3 and M4 average: on the platform's value, near M3's resistance, long port
# wires read slower than at global route, where hold at host inputs then fell by up to 10.8 ps (5.4 ps
# on M3 and M4) and took delay cells after this stage
set_wire_rc -signal -layers {M3 M4}

# the tree builder would give the SRAMs a macro tree of their own, clocked well before the flops;
# their clock pins leave the clock here and join the register tree once it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set root [clock_root $iterm]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lappend ::sram_clock_pins [list [$inst getName] $root]
  $iterm disconnect
  puts "[$inst getName]/clk taken off $root for the tree"
}
