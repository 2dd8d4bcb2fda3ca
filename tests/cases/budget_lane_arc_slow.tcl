# one clock-to-output arc of the view slowed to 700 ps, past the lane budget
set_assigned_delay -cell -max -from [get_pins u_block/phy_clk_0] -to [get_pins {u_block/lane_tx_data[21]}] 700
