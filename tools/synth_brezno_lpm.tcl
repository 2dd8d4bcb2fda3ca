lassign $argv tech_settings sdc_file out_dir
set rtl_files [lrange $argv 3 end]
source $tech_settings

set_thread_count 4

# libraries, slow corner
foreach vt $::tech(LPM_FREE_VTS) {
  read_liberty $::tech(LPM_LIBS_${vt}_SS)
}
set_dont_use $::tech(LPM_DONT_USE_CELLS)

# registers keep their names and polarity for the sign-off rtl check and the equivalence checker
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the units keep their borders, so that every cell carries the path of the unit that it serves and
# the floorplan can place each unit; kept so, the top came out with fewer cells than optimised across them
set_keep_hierarchy lpm_stream_column lpm_flow_table lpm_arbiter lpm_crossbar lpm_config_decoder

# the partitions are hardened apart; their paths are timed by their views from placement on
read_rtl -top brezno_lpm -blackbox lpm_port {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# an always-enabled gate would otherwise be taken for a wire
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/brezno_lpm.v
