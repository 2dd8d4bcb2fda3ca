# every other logic cell removed, as from a netlist that lost half its logic
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && [incr index] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
