# each clock mux stands fixed in the row nearest its functional clock's pin, the core clock's on the
# north edge and each PHY clock's below its partition; placed freely, the test pins at the north
# centre drew the PHY muxes away and their trees ran a millimetre
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
foreach bterm [$block getBTerms] {
  if {![regexp {^(core_clk|phy_clk_\d)$} [$bterm getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {[$core xMin] + ([$pin xMin] - [$core xMin]) / $site_width * $site_width}]
  set y [lindex $row_bottoms [expr {[$pin yMin] > [$core yMax] / 2 ? "end" : 0}]]
  foreach inst [lsort -unique [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]] {
    $inst setPlacementStatus PLACED
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "clock mux [$inst getName] of [$bterm getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}
