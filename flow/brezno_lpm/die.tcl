# strip outline from the partition's abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster lpm_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set width [expr {2 * $::env(STRIP_EDGE_UM) + 6 * $partition_width + 5 * $::env(PARTITION_CHANNEL_UM)}]
set height [expr {$::env(SOUTH_BAND_UM) + $partition_height + $::env(CROSSBAR_BAND_UM)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "strip [format %.3f $width] x [format %.3f $height] um, partition [format %.3f $partition_width] x [format %.3f $partition_height] um"
