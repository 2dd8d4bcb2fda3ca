# holds the placed partition and its flow settings to the floorplan and scan targets
source [file join [file dirname [info script]] .. flow scan_common.tcl]

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# settings as make would read them: plain assignments, later ones winning
proc read_settings {files} {
  set settings {}
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> name]} {
          set known [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
          set value [string map [list "\$($name)" $known] $value]
        }
        dict set settings $key $value
      }
    }
    close $handle
  }
  return $settings
}
set settings [read_settings $::env(LPM_SETTINGS)]

foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_DEF)
source $::env(LPM_EDIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization: cells with taps, without fill and decap, plus macros, over the core. The core is the
# outline frozen at RTL freeze, sized so that the routed partition fills 56% of it; placement comes
# about three points below that, before the tree and hold repair: below 51% the netlist lost cells,
# above 56% the routed partition would outgrow the outline.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.4f" $utilization]
if {$utilization < 0.51 || $utilization > 0.56} {
  fail [format "utilization %.3f outside 0.51 to 0.56" $utilization]
}

# macros: flush with the west and east core edges, pins towards the centre, a keep-out beside the pins
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr sram_count
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMax] < $centre}]
  if {$west && [$box xMin] != [$core xMin] || !$west && [$box xMax] != [$core xMax]} {
    fail "$name is not flush with the core edge"
  }
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set pin_side [expr {[tcl::mathfunc::min {*}$pin_x] >= [$box xMax] - 100 ? "east" : [tcl::mathfunc::max {*}$pin_x] <= [$box xMin] + 100 ? "west" : "mixed"}]
  if {$west && $pin_side ne "east" || !$west && $pin_side ne "west"} {
    fail "$name ([$inst getOrient]) has its pins on the $pin_side side, away from the centre"
  }
  set inner [expr {$west ? [$box xMax] : [$box xMin]}]
  set keep_out 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]
        && ($west ? [$area xMin] - $inner <= $halo : $inner - [$area xMax] <= $halo)} {
      set keep_out 1
    }
  }
  if {!$keep_out} {
    fail "$name has no keep-out for hold buffers beside its pins"
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getType] eq "BLOCK" || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo} {
      fail "[$other getName] lies within the halo of $name"
      break
    }
  }
}
if {$sram_count != 4} {
  fail "$sram_count SRAMs, not four"
}

# rows beside a macro under 14 um get no tap, so there must be none
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    fail "row [$row getName] is [expr {[$box dx] / double($dbu)}] um long"
  }
}

# every placed cell on the supply grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}

# pins: host_* north and lane_* south in bit order from the west, all on layers up to the top one
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "pin $name on [[$box getTechLayer] getName], above $top_layer"
  }
  set side ""
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  if {[string match host_* $name] && $side ne "north"} {
    fail "pin $name is not on the north edge"
  }
  if {[string match lane_* $name] && $side ne "south"} {
    fail "pin $name is not on the south edge"
  }
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    dict lappend buses $bus [list $index [$box xMin]]
  }
}
dict for {bus bits} $buses {
  if {![string match host_* $bus] && ![string match lane_* $bus]} {
    continue
  }
  set previous -1
  foreach bit [lsort -integer -index 0 $bits] {
    if {[lindex $bit 1] <= $previous} {
      fail "$bus is not in bit order from the west at bit [lindex $bit 0]"
      break
    }
    set previous [lindex $bit 1]
  }
}

# routing layers of the flow and of the supply grid
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6" || [dict get $settings MIN_ROUTING_LAYER] ne "M2"} {
  fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M6"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
        fail "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# scan chains: from each scan_in through SI and QN to its scan_out, one clock domain each; repair
# may have put buffers or pairs of inverters between a QN and the next SI
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set max_length [dict get $settings LPM_SCAN_MAX_FLOPS]
set chain_domains {}
dict for {name share} [dict get $settings LPM_SCAN_SPLIT] {
  lappend chain_domains {*}[lrepeat $share $name]
}
set on_chain {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set flops {}
  set domains {}
  set end ""
  while {1} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[$load getName] eq "scan_out\[$index\]"} {
        set end $load
      } elseif {[string match "*SI" [$load getName]] && [[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || [dict exists $on_chain [$next getName]]} {
      break
    }
    dict set on_chain [$next getName] $index
    lappend flops $next
    dict set domains [clock_root [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set length [llength $flops]
  puts "chain $index: $length flops, [join [dict keys $domains] {, }]"
  if {$length == 0} {
    fail "chain $index is empty"
  } elseif {$length > $max_length} {
    fail "chain $index has $length flops, above $max_length"
  }
  if {[dict size $domains] != 1} {
    fail "chain $index mixes clock domains [dict keys $domains]"
  } elseif {[dict keys $domains] ne [lindex $chain_domains $index]} {
    fail "chain $index runs on [dict keys $domains], where the split puts [lindex $chain_domains $index]"
  }
  if {$end eq ""} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {$length && [is_sync_first_stage [lindex $flops end]]} {
    fail "chain $index ends on a synchronizer's first stage"
  }
}
if {$chain_count == 0} {
  fail "no scan_in ports"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan flop [$inst getName] is on no chain"
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    fail "plain flop [$inst getName] ($master) was not swapped"
  }
}
puts "[dict size $on_chain] flops on $chain_count chains"

# scan_en reaches the flops through a buffer tree, which repair builds from the load limits; the
# port drives the root alone, and a net of over 128 scan enables would be no tree
set root [[$block findBTerm scan_en] getNet]
set tree [list $root]
set widest 0
set root_loads [llength [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
if {$root_loads > 16} {
  fail "the scan_en port drives $root_loads loads itself"
}
while {[llength $tree]} {
  set tree [lassign $tree net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend tree [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: at most $widest loads a net"
if {$widest > 128} {
  fail "a scan_en net drives $widest loads, so it has no buffer tree"
}

# cells and threshold flavours, taps and fill left out
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr flavours $flavour
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts "cells $cells, by flavour $flavours"
if {$slvt > [dict get $settings LPM_SLVT_MAX_SHARE] * $cells} {
  fail "$slvt SLVT cells of $cells, above the share of [dict get $settings LPM_SLVT_MAX_SHARE]"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] findings"
  exit 1
}
puts "floorplan check: clean"
