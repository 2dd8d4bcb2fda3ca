# partitions in a row along the south edge, u_port0 at the west end
source $::env(TOP_FLOW_DIR)/strip.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 6} {
  error "expected six lpm_port instances, found [llength $partitions]"
}

set die [$block getDieArea]
lassign [partition_grid [[$block findInst [lindex $partitions 0]] getMaster]] x y pitch
set x [expr {[$die xMin] + $x}]
set y [expr {[$die yMin] + $y}]
foreach name $partitions {
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
