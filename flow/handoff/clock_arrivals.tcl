# in sign-off's timer, which reads the early arrival of the clock tree as sign-off does; the router's
# put it 11.6 ps earlier at the reference register of the routed top, run brezno_lpm_r16
foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LPM_NETLIST)
link_design $::env(LPM_DESIGN)
read_spef $::env(LPM_SPEF)
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]

# clock arrivals at this level's own registers, midway between early and late, the partitions' own
# registers left out, and the register that the constraints count the port budgets from
set blocks [get_cells -filter "ref_name == $::env(LPM_BLOCK)" *]
set block_pins {}
foreach pin [get_pins -of_objects $blocks] {
  dict set block_pins [get_full_name $pin] 1
}
set clocks [open $::env(LPM_CLOCKS) w]
puts $clocks "# clock arrivals in ps at the $::env(LPM_CORNER) corner, from $::env(LPM_SPEF)"
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[dict exists $block_pins [get_full_name $pin]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    puts $clocks "registers $name none"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  puts $clocks [format "registers %s mean %.1f min %.1f max %.1f count %d" $name $mean \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [llength $arrivals]]
  set reference [lindex [at_mean_arrival $name] end]
  puts $clocks [format "reference %s %s early %.1f late %.1f" $name [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
foreach block $blocks {
  foreach pin [get_pins -of_objects $block -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} {
      continue
    }
    puts $clocks [format "pin %s clock %s early %.1f late %.1f" [get_full_name $pin] \
      [get_property [lindex [get_property $pin clocks] 0] full_name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $clocks
