# the placer keeps repair and clock buffers out of every group's area, so the guides go once
# the global placement has put the units in their places
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
