foreach lef $::env(LPM_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_DEF)

# the kit's one set of rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LPM_RCX_RULES)
write_spef $::env(LPM_SPEF)
