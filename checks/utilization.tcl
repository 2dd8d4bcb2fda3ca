set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_DEF)
source $::env(LPM_EDIT)
set block [ord::get_db_block]
set design [$block getName]
set core [$block getCoreArea]

# a point either way: the core lands on the row and site grid, whose steps move the figure by under
# 0.2 points, and a point (about 175 um2, some 1,100 cells of 0.15 um2) leaves room for the spread of
# repair between runs; beyond it the outline no longer fits the netlist
set utilization_target [expr {$::env(LPM_UTILIZATION) / 100.0}]
set utilization_tolerance 0.01

# standard cells with taps, without fill and decap, plus macros; partitions stand outside the count
set used 0.0
set cells 0
set slvt 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK" && ![string match fakeram* $name]} {
    lappend partitions $inst
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# utilization, at the partition level only
if {![llength $partitions]} {
  set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %s %.4f, target %.2f +- %.2f" $design $utilization $utilization_target $utilization_tolerance]
  if {abs($utilization - $utilization_target) > $utilization_tolerance + 1e-9} {
    fail [format "%s utilization %.4f %s the target %.2f by more than %.2f" $design $utilization \
      [expr {$utilization > $utilization_target ? "above" : "below"}] $utilization_target $utilization_tolerance]
  }
}

# channels between neighbouring partitions, at the top
if {[llength $partitions]} {
  set dbu [$block getDbUnitsPerMicron]
  set channel_max $::env(LPM_CHANNEL_MAX_UM)
  if {[llength $partitions] != 6} {
    fail "[llength $partitions] partitions, not six"
  }
  set row [lsort -integer -index 1 [lmap inst $partitions {list $inst [[$inst getBBox] xMin]}]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row $index-1 0]
    set east [lindex $row $index 0]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu)}]
    set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
    puts [format "channel %s %s %.3f um, at most %s" [$west getName] [$east getName] $width $channel_max]
    if {$overlap <= 0} {
      fail "[$west getName] and [$east getName] do not stand in one row"
    } elseif {$width <= 0} {
      fail "[$west getName] and [$east getName] overlap"
    } elseif {$width > $channel_max} {
      fail [format "channel between %s and %s is %.3f um, above %s" [$west getName] [$east getName] $width $channel_max]
    }
  }
}

# threshold flavours, taps, fill and macros left out
set slvt_max $::env(LPM_SLVT_MAX_SHARE)
if {$cells == 0} {
  fail "$design has no standard cells"
} else {
  set share [expr {double($slvt) / $cells}]
  puts [format "slvt_share %s %.4f, %d of %d cells, at most %s" $design $share $slvt $cells $slvt_max]
  if {$share > $slvt_max} {
    fail [format "%s SLVT share %.4f above %s" $design $share $slvt_max]
  }
}

if {[llength $failures]} {
  puts "utilization check: [llength $failures] findings"
  exit 1
}
puts "utilization check: clean"
