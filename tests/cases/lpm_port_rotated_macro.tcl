# the first SRAM mirrored back in place, so its pins face the die edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set left [[$inst getBBox] xMin]
    set bottom [[$inst getBBox] yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus $status
    break
  }
}
