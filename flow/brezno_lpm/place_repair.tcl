# scan_mode is held by case analysis, and repair leaves a constant net alone, but its inverter
# drives the seven clock muxes across the strip; the net is repaired with the analysis lifted
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# placement repair aims past the clock by the edge margin on every path: paths into and out of the
# partitions lose that much once the clock derate falls on them after the tree, and the top's own
# long paths have no measured loss yet
repair_timing -setup -setup_margin $::env(TOP_PLACE_MARGIN) -repair_tns 100 -verbose
report_worst_slack -max
report_tns

# repair leaves some buffers over the partitions and their channels, where there are no rows, and
# the legalizer would drop each on the nearest free row, often on the partitions' far side; each goes
# to the partitions' edge on the side of its connections instead
set block [ord::get_db_block]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_tops [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMax}]]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "lpm_port" ? [$inst getName] : [continue]}}]]
set core [$block getCoreArea]
set west_box [[$block findInst [lindex $partitions 2]] getBBox]
set east_box [[$block findInst [lindex $partitions 3]] getBBox]
set boxes [list [odb::Rect [$core xMin] [$west_box yMin] [$west_box xMax] [$west_box yMax]] \
  [odb::Rect [$east_box xMin] [$east_box yMin] [$core xMax] [$east_box yMax]]]

proc over_partitions {x y} {
  foreach box $::partition_spans {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $box
    }
  }
  return ""
}

# a cell goes south only if it joins a pin on the south side, a top pin or a partition's lane pin;
# repair may have put several cells of one chain over the partitions, so their own places say nothing
proc connection_side {inst middle} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] yMin] < $middle} {
        return south
      }
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] - x y
      if {[[[$other getInst] getMaster] getType] ne "CORE" && $y < $middle} {
        return south
      }
    }
  }
  return north
}

set ::partition_spans $boxes
set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    set box [over_partitions $x $y]
    if {$box ne ""} {
      lappend moved [list $inst $box [connection_side $inst [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}
# repair takes a partition pin for a point in the partition's middle, so a chain that it built
# over the partition also stands beside the pins it joins; each moved cell takes the mean x of
# its connections that stand on rows or pins
proc anchored_x {inst x} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      lassign [$other getAvgXY] - other_x other_y
      if {$other_inst ne $inst && ([[$other_inst getMaster] getType] ne "CORE" || [over_partitions $other_x $other_y] eq "")} {
        set sum [expr {$sum + $other_x}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set sum [expr {$sum + [[$bterm getBBox] xMin]}]
      incr count
    }
  }
  expr {$count == 0 ? $x : $sum / $count}
}

foreach entry $moved {
  lassign $entry inst box side
  lassign [$inst getLocation] x y
  set x [anchored_x $inst $x]
  if {$side eq "north"} {
    $inst setLocation $x [lindex $row_bottoms [lsearch -sorted -integer -bisect $row_bottoms [$box yMax]]+1]
  } else {
    $inst setLocation $x [expr {[lindex $row_tops [lsearch -sorted -integer -bisect $row_tops [$box yMin]]] - [[$inst getMaster] getHeight]}]
  }
}
puts "[llength $moved] cells moved off the partitions"
