# the buffer that drives the first register's clock pin 150 ps slower, as one sized far too small
set sink [lindex [all_registers -clock_pins -edge_triggered] 0]
set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set buffer [get_property $driver instance]
foreach input [get_pins -of_objects $buffer -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to $driver 150
}
