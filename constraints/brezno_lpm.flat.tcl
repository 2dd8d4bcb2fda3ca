# Flat timing of the top, with the partitions' netlists linked under it, reads the top's constraints
# of a mode through this file, so that each budget means in the flat view what it means in the top's
# own view, where each partition is a timing view with no register.

# The top's port budgets count from the mean clock arrival at the top's own registers. Flat, the
# partitions' registers would join that mean; they are left out here. A clock that reaches no register
# of the top, as each phy_clk_N, counts from its port's edge, as sign-off does in the top's view: both
# levels' clock latency then falls inside the lane budget, as the plan's "Timing budgets" sets it.
proc top_mean_arrival {name} {
  # each register's clock pin with its latency at each corner, from the sign-off command's SDC procedures that the
  # constraints source, in the form that they take in the router's timer or in OpenSTA
  set pins {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner found} [::clock_arrival::sinks $name] {
      dict for {pin time} $found {
        dict set pins $pin $corner $time
      }
    }
  } else {
    # every clock's register latencies at once, kept for the later calls: port delays move no clock
    if {![info exists ::top_register_latencies]} {
      ::clock_arrival::measure $name
      set ::top_register_latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    }
    if {[dict exists $::top_register_latencies $name]} {
      set pins [dict get $::top_register_latencies $name]
    }
  }
  set pins [dict filter $pins script {pin corners} {expr {![regexp {^u_port\d/} [get_full_name $pin]]}}]
  if {![dict size $pins]} {
    puts "flat reference: $name reaches no register of the top, so it counts from its port"
    return [list -clock $name]
  }
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $pins {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "flat reference: $name counts from $label, nearest the mean of [dict size $pins] registers of the top"
  return [list -clock $name -reference_pin $pin]
}

# reads a mode's constraints of the top with every at_mean_arrival taken as top_mean_arrival
proc source_top_constraints {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
  if {!$count} {
    error "$file: no at_mean_arrival to take at the top's own registers"
  }
  uplevel #0 $text
}

