# sign-off wants a buffer between each input port and its logic. Repair removes the port buffers of
# a few inputs whose paths it shortens (sw_wake_hint, sw_tx_data bits), and the clock ports and
# scan_mode meet their clock muxes directly, so after the last repair of the stage each input port
# that still reaches a cell other than a buffer or a partition gets one buffer at its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_cell $::env(TOP_PORT_BUFFER)
set routed [grt::have_routes]
if {$routed} {
  global_route -start_incremental
}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] ne "BLOCK" && ![regexp {^(BUF|HB)} [$master getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  # the buffer stands inside the core straight in from the pin; detailed placement legalizes it
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$count -net_name port_net_$count
  puts "port buffer port_buffer_$count on [$bterm getName]"
  incr count
}
detailed_placement
if {$routed} {
  global_route -end_incremental
}
puts "$count port buffers inserted"
