# the third partition's cells at 30% of their early delay, as if its hold were timed with the wrong corner's cells
set_timing_derate -early 0.3 -cell_delay [get_cells u_port2/*]
