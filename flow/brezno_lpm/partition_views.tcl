# stand-in views of the partition for the top, from its latest database, until it writes its own
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}
read_db $::env(PARTITION_ODB)
read_sdc $::env(PARTITION_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the partition owns every layer that it uses over its whole area; its placed database shows only
# the layers' shapes so far, and the top would otherwise route through it
if {$::env(PARTITION_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/lpm_port.lef
}

# one corner a session, since a view written with several corners loaded takes the slow delays
write_timing_model -library_name lpm_port_$::env(PARTITION_CORNER) -cell_name lpm_port \
  $::env(PARTITION_VIEWS)/lpm_port_$::env(PARTITION_CORNER).lib
