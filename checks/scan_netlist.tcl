read_db $::env(LPM_ODB)

# a bad case edits the layout before the netlist is written
if {[info exists ::env(LPM_EDIT)] && $::env(LPM_EDIT) ne ""} {
  source $::env(LPM_EDIT)
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LPM_VERILOG)
