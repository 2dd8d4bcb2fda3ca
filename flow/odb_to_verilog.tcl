read_db $::env(LPM_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LPM_VERILOG)
