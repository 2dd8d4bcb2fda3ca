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

# phy_clk's tree one buffer longer
# in shift one clock drives both trees, and the lane outputs leave phy_clk's tree about 100 ps before
# the early gated registers of core_clk's tree that the shift budgets count from; with the core tree
# near 320 ps sign-off read 24 to 42 lane outputs short of shift hold at the fast corner, by up to 4.1 ps
insert_buffer -net [get_nets -of_objects [get_ports phy_clk]] -buffer_cell BUFx8_ASAP7_75t_R -buffer_name phy_clk_delay -net_name phy_clk_delay
detailed_placement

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
# hold is repaired down to no setup slack, as global route's repair of both at once does: held to
# the setup margin here, the lane outputs kept shift hold misses that global route padded after this
# stage had timed their setup. It takes about 5,000 delay cells, more than the default share of the
# design, at which the repair had stopped with host inputs still short
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(LPM_HOLD_BUFFER_PERCENT) -verbose
set_dont_use $::env(LPM_HOLD_BUFFERS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
