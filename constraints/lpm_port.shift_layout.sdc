source $::env(LPM_ROOT)/constraints/lpm_port.shift.sdc

# lane outputs
# their shift-mode hold counts from the mean clock arrival of all registers, most of them on
# core_clk's tree, while they leave phy_clk's shorter one; sign-off read 33 of them short by up to
# 4.0 ps where the layout's repair had aimed at 10 ps (run lpm_port_r15), so the layout holds them
# 20 ps longer than sign-off asks
set_output_delay {*}$tester -min -20 [get_ports {lane_tx_data[*] lane_tx_valid[*] lane_pd_req[*]}]
