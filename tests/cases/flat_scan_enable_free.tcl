# one synchronizer flop of the sixth partition, whose D misses hold in shift when it is timed, with
# its SE cut from scan_en and driven by its own SI net: SE is then no longer held at 1, so the flat
# constraints must keep its hold check on D, which then misses
set flop [get_cells {u_port5/u_tx_fifo.u_write_sync.stage1[2]$_DFF_P_}]
set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
set scan_in [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
puts "case: [get_full_name $enable] moves to [get_full_name [get_nets -of_objects $scan_in]]"
disconnect_pin [get_nets -of_objects $enable] $enable
connect_pin [get_nets -of_objects $scan_in] $enable
