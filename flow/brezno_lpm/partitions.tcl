# partitions in a row along the south edge, u_port0 at the west end
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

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
set channel [expr {round(($::env(PARTITION_CHANNEL_UM) * $dbu) / $site_width) * $site_width}]
set x [expr {[$die xMin] + round(($::env(STRIP_EDGE_UM) * $dbu) / $site_width) * $site_width}]
set y [expr {[$die yMin] + round(($::env(SOUTH_BAND_UM) * $dbu) / $row_height) * $row_height}]
foreach name $partitions {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}
