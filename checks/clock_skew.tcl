set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "clock check: [llength $::failures] findings"
    exit 1
  }
  puts "clock check: clean"
  exit 0
}

set design $::env(LPM_DESIGN)
foreach name {LPM_NETLIST LPM_SPEF LPM_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}

foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LPM_NETLIST)
link_design $design
read_spef $::env(LPM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LPM_SDC)
set_propagated_clock [all_clocks]

# latencies as built: the derates belong to the timing budget, not to the tree
unset_timing_derate
source $::env(LPM_EDIT)

# per clock, the rising-edge registers' clock pins, SRAMs included, clock gates and partitions left
# out, as their own trees add to what the top gives them; the budgets are a share of the period for
# skew and one figure for insertion delay
set blocks $::env(LPM_BLOCKS)
set skew_share [expr {$::env(LPM_SKEW_PCT) / 100.0}]
set insertion_max $::env(LPM_INSERTION_MAX)
set clocks 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_property $clock full_name]
  set period [get_property $clock period]
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
    } elseif {[get_property [get_property $pin instance] ref_name] ni $blocks} {
      lappend latencies [list $arrival [get_full_name $pin]]
    }
  }
  if {$unclocked} {
    fail "$unclocked register clock pins of $name in $design have no arrival"
  }
  if {![llength $latencies]} {
    continue
  }
  incr clocks
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] early early_pin
  lassign [lindex $latencies end] late late_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
  set skew [expr {$late - $early}]
  set skew_max [expr {$skew_share * $period}]
  puts [format "insertion %s %s %.1f ps mean, %.1f to %.1f ps over %d sinks, at most %s" \
    $design $name $mean $early $late [llength $latencies] $insertion_max]
  puts [format "skew %s %s %.1f ps, from %s to %s, at most %.1f" $design $name $skew $early_pin $late_pin $skew_max]
  if {$late > $insertion_max} {
    fail [format "%s %s insertion delay %.1f ps at %s, above %s" $design $name $late $late_pin $insertion_max]
  }
  if {$skew > $skew_max} {
    fail [format "%s %s skew %.1f ps, above %.1f" $design $name $skew $skew_max]
  }
}
if {$clocks == 0} {
  fail "no clock of $design reaches a register"
}
finish
