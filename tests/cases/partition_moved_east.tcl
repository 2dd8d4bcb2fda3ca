# the last partition moved 20 um east, which widens its channel past 12 um
set inst [[ord::get_db_block] findInst u_port5]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
