read_db $::env(LPM_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(LPM_VERILOG)
