add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(LPM_M5_STRAP) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(LPM_M6_STRAP) m6_width m6_spacing m6_pitch m6_offset

# standard cells: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The straps reach the rails
# from M2: a stack down to M1 left its V1 on a short M2 pad, which broke the V1 corner spacing rule
# (V1.S.3) against the router's vias, and the drop at the clock buffers was over its budget
# without the second rail
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply stripes, tied to the M6 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
