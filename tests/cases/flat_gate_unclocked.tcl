# one clock gate of the bus stage passes no edge, as the kit's gate arc does in shift with its enable condition
set_disable_timing [get_cells {u_crossbar.g_bus_stage.g_stream[2].u_gate.u_icg}]
