# placement repair aims past the port budgets by the edge margin, since the clock derate falls on
# paths across the partition edge only once the tree is built
uplevel #0 {
  source $::env(LPM_SDC_FILE)
  set edge_margin $::env(LPM_EDGE_MARGIN)
  set_input_delay {*}$core_outside -max [expr {$host_budget + $edge_margin}] $host_inputs
  set_input_delay {*}$core_outside -max [expr {$hint_budget + $edge_margin}] [get_ports host_wake_hint]
  set_output_delay {*}$core_outside -max [expr {$host_budget + $edge_margin}] $host_outputs
  set_input_delay {*}$phy_outside -max [expr {$lane_budget + $edge_margin}] $lane_inputs
  set_output_delay {*}$phy_outside -max [expr {$lane_output_budget + $edge_margin}] $lane_outputs
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_worst_slack -max

# back to the budgets as written
uplevel #0 {
  source $::env(LPM_SDC_FILE)
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# lane power-down synchronizers at their pins
# placed mid-die, a request's port buffer drove up to 68 um of lone M5 to its south pin, which
# extraction reads near 0.14 fF/um against the fitted average of global route, so the two timers
# parted by 7% on these paths. Every cell from the first flop to the pin is moved beside the pin
# before legalizing, and the loads inside the partition take the longer wire on a 1,000 ps clock.
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {![string match {lane_pd_req*} [$bterm getName]]} {
    continue
  }
  set x [expr {[[$bterm getBBox] xMin] / $micron}]
  set y [expr {[[$bterm getBBox] yMax] / $micron + 1.0}]
  set net [$bterm getNet]
  set flops 0
  while {$flops < 2} {
    set inst [signal_driver $net]
    if {$inst eq ""} {
      break
    }
    place_inst -name [$inst getName] -location [list $x $y]
    puts "[$inst getName] moved to $x $y"
    set y [expr {$y + 0.54}]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] ne "D"} {
            continue
          }
        }
        set input $iterm
        break
      }
    }
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
}
