set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "correlation check: [llength $::failures] findings"
    exit 1
  }
  puts "correlation check: clean"
  exit 0
}

set design $::env(LPM_DESIGN)
set phase $::env(LPM_PHASE)
set inputs [expr {$phase eq "routed" ? {LPM_NETLIST LPM_SPEF LPM_SDC} : {LPM_ODB LPM_SDC LPM_PATHS}}]
foreach name $inputs {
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

# data path delay: clock to output and logic, from the launch pin to the endpoint
proc path_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}
proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  expr {[llength $pins] ? $pins : [get_ports -quiet $name]}
}

# routed phase: the worst setup paths, one for each endpoint, with extracted parasitics
if {$phase eq "routed"} {
  read_verilog $::env(LPM_NETLIST)
  link_design $design
  read_spef $::env(LPM_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LPM_SDC)
  set_propagated_clock [all_clocks]

  set count $::env(LPM_PATH_COUNT)
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] < $count} {
    fail "only [llength $paths] setup paths in $design, not $count"
  }
  set handle [open $::env(LPM_PATHS) w]
  foreach path [lrange $paths 0 $count-1] {
    puts $handle [join [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [format %.3f [path_delay $path]] [format %.3f [get_property $path slack]]] "\t"]
  }
  close $handle
  puts [format "routed %s %d paths, slack %.1f to %.1f ps" $design $count \
    [get_property [lindex $paths 0] slack] [get_property [lindex $paths [expr {min($count, [llength $paths]) - 1}]] slack]]
  finish
}

# global-route phase: the same paths on the flow's estimate, with the flow's layer resistance and capacitance
read_db $::env(LPM_ODB)
foreach file [concat $::env(LPM_FLOW_RC) $::env(LPM_LATE_RC)] {
  source $file
}
source $::env(LPM_EDIT)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LPM_SDC)
set_propagated_clock [all_clocks]

set tolerance $::env(LPM_TOLERANCE)
set handle [open $::env(LPM_PATHS)]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set compared 0
set beyond 0
set deviations {}
set worst_row ""
set report [open $::env(LPM_PATHS).compared w]
foreach row $rows {
  lassign [split $row "\t"] start end routed slack
  if {![string is double -strict $routed] || $routed <= 0} {
    fail "unreadable path line: $row"
    continue
  }
  set from [pin_or_port $start]
  set to [pin_or_port $end]
  if {$from eq "" || $to eq "" || [catch {lindex [find_timing_paths -path_delay max -from $from -to $to] 0} path] || $path eq ""} {
    fail "no path from $start to $end in the global-route database"
    continue
  }
  set estimate [path_delay $path]
  set deviation [expr {($estimate - $routed) / $routed}]
  lappend deviations $deviation
  incr compared
  puts $report [join [list $start $end $routed [format %.3f $estimate] [format %.4f $deviation]] "\t"]
  if {abs($deviation) > $tolerance} {
    incr beyond
  }
  if {$worst_row eq "" || abs($deviation) > abs([lindex $worst_row 0])} {
    set worst_row [list $deviation $start $end $routed $estimate]
  }
}
close $report
if {$compared} {
  set mean [expr {[tcl::mathop::+ {*}$deviations] / $compared}]
  lassign $worst_row deviation start end routed estimate
  puts [format "correlation %s %d paths, global route against extraction %+.2f%% on average, worst %+.2f%% (%.1f against %.1f ps) from %s to %s, %d beyond %.0f%%" \
    $design $compared [expr {100 * $mean}] [expr {100 * $deviation}] $estimate $routed $start $end $beyond [expr {100 * $tolerance}]]
}
if {$beyond} {
  fail [format "%s: %d of %d paths differ by more than %.0f%% between global route and extraction, %+.2f%% on average" \
    $design $beyond $compared [expr {100 * $tolerance}] [expr {100 * $mean}]]
}
if {$compared < [llength $rows]} {
  fail "$design: [expr {[llength $rows] - $compared}] of [llength $rows] paths not compared"
}
finish
