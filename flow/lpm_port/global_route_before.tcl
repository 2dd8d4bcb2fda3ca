# wires estimated as at the tree stage, for the constraints read next
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M3 M4}
source $::env(LPM_ROOT)/flow/lpm_port/shift_mode.tcl
