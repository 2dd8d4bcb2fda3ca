set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}
proc finish {} {
  if {[llength $::failures]} {
    puts "port budgets: [llength $::failures] findings"
    exit 1
  }
  puts "port budgets: met"
  exit 0
}

foreach name {LPM_LIBERTY LPM_CLOCKS LPM_LIMITS} {
  if {![file readable $::env($name)]} {
    fail "$name: no file $::env($name)"
  }
}
if {[llength $failures]} {
  finish
}
set mode func
set design $::env(LPM_DESIGN)

# clocks and port budgets of the mode from the specification's limits, in ps
proc toml_list {block key} {
  if {![regexp -line "^$key = \\\[(.*)\\\]" $block -> items]} {
    return {}
  }
  return [lmap item [split $items ,] {string trim $item " \""}]
}
set clock_specs {}
set budgets {}
set limits [open $::env(LPM_LIMITS)]
set blocks [lrange [split [string map [list "\[\[" \x01] [read $limits]] \x01] 1 end]
close $limits
foreach block $blocks {
  set modes [toml_list $block modes]
  if {[llength $modes] && $mode ni $modes} {
    continue
  }
  set names [toml_list $block name]
  if {[string match "timing.clock\]\]*" $block]} {
    regexp -line {^name = "(.*)"} $block -> clock_name
    regexp -line {^period_ns = (\S+)} $block -> period
    lassign [toml_list $block uncertainty_ns] hold_uncertainty setup_uncertainty
    lappend clock_specs [list $clock_name [expr {$period * 1000}] [expr {$hold_uncertainty * 1000}] [expr {$setup_uncertainty * 1000}]]
  } elseif {[string match "timing.port\]\]*" $block] && [llength [toml_list $block input_ns]]} {
    foreach pattern $names {
      lappend budgets [list $pattern [expr {[lindex [toml_list $block input_ns] 1] * 1000}] \
        [expr {[lindex [toml_list $block output_ns] 1] * 1000}]]
    }
  }
}
if {![llength $budgets]} {
  fail "no port budget of mode $mode in $::env(LPM_LIMITS)"
  finish
}

# the view's ports, with their widths and directions, for a wrapper that holds one instance of it
set liberty [open $::env(LPM_LIBERTY)]
set ports {}
set name ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^    pin\("([^"\[]+)(?:\[(\d+)\])?"\)} $line -> name bit]} {
    continue
  }
  if {$name ne "" && [regexp {^      direction : (\w+);} $line -> direction]} {
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] < $width} {
      dict set ports $name [list $direction $width]
    }
    set name ""
  }
}
close $liberty
if {![dict size $ports]} {
  fail "no pin read from $::env(LPM_LIBERTY)"
  finish
}
set wrapper_file $::env(LPM_WRAPPER)
set wrapper [open $wrapper_file w]
puts $wrapper "module ${design}_budget ([join [dict keys $ports] {, }]);"
dict for {port entry} $ports {
  lassign $entry direction width
  puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
}
puts $wrapper "  $design u_block ([join [lmap port [dict keys $ports] {string cat ".$port" "($port)"}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

foreach lib $::env(LPM_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(LPM_LIBERTY)
read_verilog $wrapper_file
link_design ${design}_budget

# a clock that reaches registers of this level counts its budgets from the register that the view's
# session took for their mean, at its late arrival in setup and its early one in hold, as a reference
# pin counts; a clock that reaches none counts from its port
set references {}
set registered {}
set clocks_file [open $::env(LPM_CLOCKS)]
foreach line [split [read $clocks_file] \n] {
  if {[regexp {^reference (\S+) \S+ early (\S+) late (\S+)} $line -> clock early late]} {
    dict set references $clock [list $early $late]
  } elseif {[regexp {^registers (\S+) (\S+)} $line -> clock kind]} {
    dict set registered $clock $kind
  }
}
close $clocks_file
dict for {clock kind} $registered {
  if {$kind ne "none" && ![dict exists $references $clock]} {
    fail "$::env(LPM_CLOCKS) gives $clock registers but no reference register"
  }
}
if {![dict exists $registered core_clk]} {
  fail "no core_clk arrivals in $::env(LPM_CLOCKS)"
}
if {[llength $failures]} {
  finish
}

set clocked {}
foreach clock_port [get_ports -filter "direction == input" *clk*] {
  set clock_name [get_full_name $clock_port]
  foreach spec $clock_specs {
    lassign $spec pattern period hold_uncertainty setup_uncertainty
    if {![string match $pattern $clock_name]} {
      continue
    }
    create_clock -name $clock_name -period $period $clock_port
    set_propagated_clock [get_clocks $clock_name]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock_name]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock_name]
    dict set clocked $clock_name [expr {[dict exists $references $clock_name] ? [dict get $references $clock_name] : {0 0}}]
    break
  }
}
if {![dict exists $clocked core_clk]} {
  fail "no core_clk port with a clock of mode $mode"
  finish
}

# the view's arcs are derated as the level above derates its blocks' views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# a port's clock: a bus of lane_* falls into one slice a port, on that port's phy_clk_N, and every
# other data port is on core_clk
set port_count [llength [lsearch -all -glob [dict keys $clocked] phy_clk_*]]
proc port_clock {port} {
  if {![string match lane_* $port] || ![regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    return core_clk
  }
  set width [lindex [dict get $::ports $bus] 1]
  return phy_clk_[expr {$bit / ($width / $::port_count)}]
}

set groups {}
foreach budget $budgets {
  lassign $budget pattern input_budget output_budget
  foreach direction {input output} budget [list $input_budget $output_budget] {
    set members [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $members]} {
      fail "no $direction port matches $pattern"
      continue
    }
    foreach port $members {
      set clock [port_clock [get_full_name $port]]
      lassign [dict get $clocked $clock] early late
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$budget + $late}] $port
        set_input_delay -clock $clock -min $early $port
      } else {
        set_output_delay -clock $clock -max [expr {$budget - $late}] $port
        set_output_delay -clock $clock -min [expr {-$early}] $port
      }
    }
    lappend groups [list $pattern $direction $budget $members]
  }
}
source $::env(LPM_EDIT)

# the worst setup and hold path of each group
foreach group $groups {
  lassign $group pattern direction budget members
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {max min} label {setup hold} {
    set path [lindex [find_timing_paths $side $members -path_delay $check -group_path_count 1 -unique_paths_to_endpoint] 0]
    if {$path eq ""} {
      fail "$pattern ${direction}s: no $label path"
      continue
    }
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
    puts [format "budget %-8s %-7s %-5s %4.0f ps outside: slack %+7.1f ps at %s" $pattern ${direction}s $label $budget $slack $pin]
    if {$slack < 0} {
      fail [format "%s %ss miss %s by %.1f ps at %s" $pattern $direction $label [expr {-$slack}] $pin]
    }
  }
}
finish
