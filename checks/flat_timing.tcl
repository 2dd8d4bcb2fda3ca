set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "flat timing: [llength $::failures] findings"
    exit 1
  }
  puts "flat timing: clean"
  exit 0
}

set mode $::env(LPM_MODE)
set corner $::env(LPM_CORNER)
foreach name {LPM_TOP_NETLIST LPM_TOP_SPEF LPM_PORT_NETLIST LPM_PORT_SPEF LPM_SDC} {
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
read_verilog $::env(LPM_PORT_NETLIST)
read_verilog $::env(LPM_TOP_NETLIST)
link_design brezno_lpm

# each partition must be its netlist, not a black box or a timing view
set partitions [get_cells -quiet u_port*]
if {[llength $partitions] != 6} {
  fail "[llength $partitions] partition instances, not six"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    fail "[get_full_name $partition] is a leaf cell ([get_property $partition ref_name]), not the partition's netlist"
  }
}
if {[llength $failures]} {
  finish
}

# parasitics: the top's own nets, then each partition's at its place in the hierarchy; the names
# are read with / between levels, so a file that divides them otherwise is refused
proc spef_divider {file} {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $handle
      return $divider
    }
  }
  close $handle
  return ""
}
foreach file [list $::env(LPM_TOP_SPEF) $::env(LPM_PORT_SPEF)] {
  if {[spef_divider $file] ne "/"} {
    fail "$file does not divide its names by /"
  }
}
if {[llength $failures]} {
  finish
}
read_spef $::env(LPM_TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(LPM_PORT_SPEF)
}
source $::env(LPM_EDIT)

# every loaded net with parasitics; unused inputs (the flit bits that the partition rewrites) drive
# nothing and need none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set found {}
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set found $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    # a driving pin's net, or a top port's, which bears the port's name
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [expr {$driver eq "" ? "" : [get_nets -quiet $name]}]
    }
    if {$driver eq "" || $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      dict lappend missing $kind $name
    }
  }
}
if {[dict size $found] != 2} {
  fail "the parasitic annotation report could not be read"
}
dict for {kind names} $missing {
  fail "[llength $names] $kind drivers with loads in $mode at $corner, such as [lindex $names 0]"
}

set ::clock_tree_built 1
read_sdc $::env(LPM_SDC)
set_propagated_clock [all_clocks]

# every register takes a clock: one that the timer leaves unclocked has no check, and the port
# budgets' mean arrival leaves it out
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
  }
}
set unclocked [lmap pin [all_registers -edge_triggered -clock_pins] {expr {[dict exists $clocked $pin] ? [continue] : [get_full_name $pin]}}]
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers take no clock in $mode at $corner, such as [lindex $unclocked 0]"
}

# the checks that sign-off's timer makes besides setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack and failing endpoints of each check, over the die and by partition
foreach {check side} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    fail "no $check path in $mode at $corner"
    continue
  }
  set ends {}
  set regions {}
  set region_worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $ends $name]} {
      continue
    }
    set slack [get_property $path slack]
    dict set ends $name $slack
    set region [expr {[regexp {^(u_port\d)/} $name -> partition] ? $partition : "top"}]
    dict incr regions $region
    if {![dict exists $region_worst $region] || $slack < [dict get $region_worst $region]} {
      dict set region_worst $region $slack
    }
  }
  puts [format "flat %s %s %s slack %.1f ps, %d failing endpoints, worst at %s" $mode $corner $check $worst [dict size $ends] $end]
  foreach region [lsort [dict keys $regions]] {
    set count [dict get $regions $region]
    set slack [dict get $region_worst $region]
    puts [format "flat %s %s %s in %s %.1f ps, %d failing endpoints" $mode $corner $check $region $slack $count]
    fail [format "%s %s %s in %s: %d failing endpoints, worst %.1f ps" $mode $corner $check $region $count $slack]
  }
  if {$worst < 0 && ![dict size $regions]} {
    fail [format "%s %s %s slack %.1f ps at %s" $mode $corner $check $worst $end]
  }
}
finish
