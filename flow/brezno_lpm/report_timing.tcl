# setup at the slow corner on the placed top, with scan flops, clock gates, derates and uncertainty
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(TOP_SDC)
# the flow's own wire RC per layer, which sources the platform's first
source $::env(TOP_LAYER_RC)
estimate_parasitics -placement

set period [get_property [get_clocks core_clk] period]
set worst [sta::worst_slack -max]
puts "worst slack [format %.1f $worst] ps, [format %.1f [expr {100.0 * $worst / $period}]]% of the core_clk period"
puts "total negative slack [format %.0f [sta::total_negative_slack -max]] ps"

# failing endpoints by the units at both ends of their worst path
proc unit {pin} {
  set name [get_full_name $pin]
  foreach {pattern label} {
    {^g_stream\[(\d)\]\.u_column}   column
    {^u_crossbar\.g_column\[(\d)\]} crossbar
    {^u_port(\d)}                   partition
  } {
    if {[regexp $pattern $name -> index]} {
      return $label
    }
  }
  foreach label {u_flow_table u_arbiter u_config_decoder u_crossbar u_core_clock_mux u_core_reset_sync} {
    if {[string first $label. $name] == 0 || [string first $label/ $name] == 0} {
      return [string range $label 2 end]
    }
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}
set groups {}
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 1]} {
    dict set groups $key [list [expr {[dict exists $groups $key] ? [lindex [dict get $groups $key] 0] + 1 : 1}] $slack]
  } else {
    dict set groups $key [list [expr {[lindex [dict get $groups $key] 0] + 1}] [lindex [dict get $groups $key] 1]]
  }
  incr failing
}
puts "failing endpoints: $failing"
puts [format "%-32s %8s %10s" "from -> to" endpoints "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
  puts [format "%-32s %8d %10.1f" $key {*}$value]
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
