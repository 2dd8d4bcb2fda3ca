# the third partition three times slower than its library, as if timed with the wrong corner's cells
set_timing_derate -late 3.0 -cell_delay [get_cells u_port2/*]
