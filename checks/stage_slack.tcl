set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "stage check: [llength $::failures] findings"
    exit 1
  }
  puts "stage check: clean"
  exit 0
}

# the endpoint slacks that a stage wrote, one "slack endpoint" a line
proc read_endpoints {file} {
  set ends {}
  if {![file readable $file]} {
    fail "no endpoint slacks in $file"
    return $ends
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^(-?[0-9.]+) (\S+)$} $line -> slack end]} {
      fail "unreadable line '$line' in $file"
      continue
    }
    dict set ends $end $slack
  }
  close $handle
  if {![dict size $ends]} {
    fail "no endpoint in $file"
  }
  return $ends
}

set design $::env(LPM_DESIGN)
set stage $::env(LPM_STAGE)
set stages {place cts global_route routed}

# summary: the slack lost after each stage, to the next one and to the routed design, against the
# margin that the flow repairs to at that stage
if {$stage eq "summary"} {
  set slacks {}
  foreach name $stages {
    set file [file join $::env(LPM_RESULTS) $name.slack]
    if {![file readable $file]} {
      fail "no slack of the $name stage ($file)"
      continue
    }
    set handle [open $file]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} {
      fail "unreadable slack '$value' in $file"
      continue
    }
    dict set slacks $name $value
  }
  if {[llength $failures]} {
    finish
  }
  set routed [dict get $slacks routed]
  foreach name [lrange $stages 0 end-1] next [lrange $stages 1 end] {
    set margin [dict get $::env(LPM_MARGINS) $name]
    set lost [expr {[dict get $slacks $name] - $routed}]
    set step [expr {[dict get $slacks $name] - [dict get $slacks $next]}]
    puts [format "stage %s %s slack %.1f ps, %.1f ps lost by %s and %.1f ps by the routed design, margin %s" \
      $design $name [dict get $slacks $name] $step $next $lost $margin]
    if {$lost > $margin} {
      fail [format "%s %s: %.1f ps lost by the routed design, above the margin of %s ps" $design $name $lost $margin]
    }
  }
  puts [format "stage %s routed slack %.1f ps" $design $routed]

  # the worst slack alone follows one path, which may carry little wire; the routed design's worst
  # endpoints, each timed at every stage, show what the estimates before routing promised each of
  # them. Placement times with ideal clocks, against which every port path moves by its clock
  # latency once the tree is built, so its figures are shown but only the tree and global route
  # stages are held to their margin at each endpoint
  set routed_ends [read_endpoints [file join $::env(LPM_RESULTS) routed.endpoints]]
  foreach name [lrange $stages 0 end-1] {
    set ends [read_endpoints [file join $::env(LPM_RESULTS) $name.endpoints]]
    if {![dict size $routed_ends] || ![dict size $ends]} {
      continue
    }
    set margin [dict get $::env(LPM_MARGINS) $name]
    set total 0.0
    set count 0
    set most ""
    dict for {end slack} $routed_ends {
      if {![dict exists $ends $end]} {
        fail "$design $name: no slack at the routed design's endpoint $end"
        continue
      }
      set lost [expr {[dict get $ends $end] - $slack}]
      set total [expr {$total + $lost}]
      incr count
      if {$most eq "" || $lost > $most} {
        set most $lost
        set most_end $end
      }
    }
    if {!$count} {
      continue
    }
    set mean [expr {$total / $count}]
    puts [format "stage %s %s: the routed design's %d worst endpoints lost %.1f ps on average, at most %.1f ps at %s, margin %s" \
      $design $name $count $mean $most $most_end $margin]
    if {$name ne "place" && $most > $margin} {
      fail [format "%s %s: %.1f ps lost by the routed design at %s, one of its %d worst endpoints, above the margin of %s ps" \
        $design $name $most $most_end $count $margin]
    }
  }
  finish
}

foreach name {LPM_SDC LPM_SIGNOFF_FACTS} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
set databases {place 3_place.odb cts 4_cts.odb global_route 5_1_grt.odb}
set layout [expr {$stage eq "routed" ? $::env(LPM_NETLIST) : [file join $::env(LPM_FLOW_RESULTS) [dict get $databases $stage]]}]
if {![file readable $layout]} {
  fail "no $stage layout $layout"
}
if {[llength $failures]} {
  finish
}

foreach lib $::env(LPM_LIBS) {
  read_liberty $lib
}

# each stage as the flow times it: placement with ideal clocks, then the built tree, the global
# route's estimate and at last the extracted parasitics
if {$stage eq "routed"} {
  read_verilog $layout
  link_design $design
  read_spef $::env(LPM_SPEF)
} else {
  read_db $layout
  foreach file $::env(LPM_FLOW_RC) {
    source $file
  }
  if {$stage ne "place"} {
    foreach file $::env(LPM_LATE_RC) {
      source $file
    }
  }
  source $::env(LPM_EDIT)
  estimate_parasitics [expr {$stage eq "global_route" ? "-global_routing" : "-placement"}]
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(LPM_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port budgets from sign-off's reference registers
# each session takes the register nearest the mean arrival on its own parasitics, and the router's
# timer credits the clock path that this register shares with a launching one, up to 39 ps where
# both sit on one leaf. Sign-off's timer gives no such credit, so every stage is timed from the
# registers that sign-off took, with the budgets as it read them (in ns)
set replayed 0
set replayed_ports {}
set handle [open $::env(LPM_SIGNOFF_FACTS)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
    continue
  }
  lassign [lrange $fields 1 end] command delay
  set options {}
  set port ""
  foreach word [lrange $fields 3 end] {
    switch -glob -- $word {
      -add_delay {}
      clocks:* { lappend options [get_clocks [string range $word 7 end]] }
      pins:* {
        set pin [get_pins -quiet [string range $word 5 end]]
        if {$pin eq ""} {
          fail "sign-off's reference [string range $word 5 end] is not in the $stage stage"
          set port ""
          break
        }
        lappend options $pin
      }
      ports:* { set port [get_ports [string range $word 6 end]] }
      default { lappend options $word }
    }
  }
  if {$port eq ""} {
    continue
  }
  # the first budget of a port replaces the one read above, later ones for other clocks add to it
  set key [list $command [get_full_name $port] [lsearch -inline -regexp $options {^-(min|max)$}]]
  if {[dict exists $replayed_ports $key]} {
    lappend options -add_delay
  }
  dict set replayed_ports $key 1
  $command [expr {$delay * 1000.0}] {*}$options $port
  incr replayed
}
close $handle
if {!$replayed} {
  fail "no port budget in $::env(LPM_SIGNOFF_FACTS)"
}
if {[llength $failures]} {
  finish
}

set worst ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set end [get_full_name [get_property $path endpoint]]
  }
}
if {$worst eq ""} {
  fail "no setup path in the $stage stage of $design"
  finish
}
puts [format "stage %s %s setup slack %.1f ps at %s" $design $stage $worst $end]
set handle [open [file join $::env(LPM_RESULTS) $stage.slack] w]
puts $handle [format %.3f $worst]
close $handle

# sign-off's worst endpoints of the routed design; every stage, the routed one first, writes its own
# slack at each of them
set endpoint_count 200
if {$stage eq "routed"} {
  set ends {}
  set handle [open $::env(LPM_SIGNOFF_FACTS)]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 1] ne {slack max}} {
      continue
    }
    lassign [lrange $fields 4 5] slack end
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  close $handle
  set ranked [lsort -real -index 1 [lmap {end slack} $ends {list $end $slack}]]
  set targets [lmap entry [lrange $ranked 0 [expr {$endpoint_count - 1}]] {lindex $entry 0}]
  if {![llength $targets]} {
    fail "no setup slack in $::env(LPM_SIGNOFF_FACTS)"
  }
} else {
  set targets [dict keys [read_endpoints [file join $::env(LPM_RESULTS) routed.endpoints]]]
}
set handle [open [file join $::env(LPM_RESULTS) $stage.endpoints] w]
foreach end $targets {
  set target [get_pins -quiet $end]
  if {$target eq ""} {
    set target [get_ports -quiet $end]
  }
  if {$target eq ""} {
    fail "the routed endpoint $end is not in the $stage stage"
    continue
  }
  set paths [find_timing_paths -path_delay max -to $target -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no setup path to $end in the $stage stage"
    continue
  }
  # one path comes from each path group, so a reset's max-delay group can come before the clock's
  set least [get_property [lindex $paths 0] slack]
  foreach path [lrange $paths 1 end] {
    set least [expr {min($least, [get_property $path slack])}]
  }
  puts $handle [format "%.3f %s" $least $end]
}
close $handle
finish
