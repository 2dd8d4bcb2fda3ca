lassign $argv tech_settings sdc_file out_dir
set rtl_files [lrange $argv 3 end]
source $tech_settings

set_thread_count 4

# libraries, slow corner, the SRAM last since the first file sets the units
foreach vt $::tech(LPM_FREE_VTS) {
  read_liberty $::tech(LPM_LIBS_${vt}_SS)
}
read_liberty $::tech(LPM_SRAM_LIB)
set_dont_use -quiet $::tech(LPM_DONT_USE_CELLS)

# registers keep their names and polarity for the sign-off rtl check and the equivalence checker
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top lpm_port {*}$rtl_files
set_reset_inputs {core_rst_n phy_rst_n}
read_sdc -read_dir /opt/signoff $sdc_file

# an always-enabled gate would otherwise be taken for a wire
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/lpm_port.v
