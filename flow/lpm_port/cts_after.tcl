set block [ord::get_db_block]

# clock port above a net through tree buffers alone; empty behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# leaf nets of the register tree: driven by a tree buffer, loaded by flops, by clock port
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || [[[$driver getInst] getMaster] getName] ni $::env(CTS_BUF_LIST)} {
    continue
  }
  set root [ungated_root $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net [$driver getAvgXY]]
  }
}

# each SRAM clock pin onto the leaf of its clock whose driver stands nearest
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set iterm [[$block findInst $name] findITerm clk]
  set place [$iterm getAvgXY]
  if {[lindex $place 0] == 0} {
    set box [[$block findInst $name] getBBox]
    set place [list 1 [$box xMin] [$box yMax]]
  }
  lassign $place - x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net at
    lassign $at - leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for $name"
  }
  $iterm connect $best
  puts [format "%s/clk on leaf %s of %s, %.1f um from its driver" $name [$best getName] $root [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets now count from the mean arrival at the registers, in both modes
source $::env(LPM_ROOT)/flow/lpm_port/shift_mode.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# hold is repaired with the delay cells, which the dont-use list bars from every other repair; one
# of them stands for a chain of buffers on the short scan links
repair_timing_helper -setup
unset_dont_use $::env(LPM_HOLD_BUFFERS)
repair_timing_helper -hold
set_dont_use $::env(LPM_HOLD_BUFFERS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
