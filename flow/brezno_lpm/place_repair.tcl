# placement repair aims past the clock by the edge margin on every path: paths into and out of the
# partitions lose that much once the clock derate falls on them after the tree, and the top's own
# long paths have no measured loss yet
estimate_parasitics -placement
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
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          set sum [expr {$sum + [lindex [$other getAvgXY] 2]}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set sum [expr {$sum + [[$bterm getBBox] yMin]}]
        incr count
      }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$count == 0 || $sum / $count >= $middle} {
      $inst setLocation $x [lindex $row_bottoms [lsearch -sorted -integer -bisect $row_bottoms [$box yMax]]+1]
    } else {
      $inst setLocation $x [expr {[lindex $row_tops [lsearch -sorted -integer -bisect $row_tops [$box yMin]]] - [[$inst getMaster] getHeight]}]
    }
    incr moved
    break
  }
}
puts "$moved cells moved off the partitions"
