# strip outline from the partition's abstract
source $::env(TOP_FLOW_DIR)/strip.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster lpm_port]
lassign [partition_grid $partition] x0 y0 pitch
set site [place_site]

# the east edge mirrors the west one, the band above the partitions is as asked, both on the site grid
set width [expr {2 * $x0 + 5 * $pitch + [$partition getWidth]}]
set height [expr {$y0 + [$partition getHeight] + round($::env(CROSSBAR_BAND_UM) * $dbu)}]
set height [expr {int(ceil(double($height) / [$site getHeight])) * [$site getHeight]}]

set margin $::env(CORE_MARGIN_UM)
set width [expr {double($width) / $dbu}]
set height [expr {double($height) / $dbu}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "strip %.3f x %.3f um, partition %.3f x %.3f um at a pitch of %.3f um from (%.3f, %.3f)" \
  $width $height [expr {double([$partition getWidth]) / $dbu}] [expr {double([$partition getHeight]) / $dbu}] \
  [expr {double($pitch) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
