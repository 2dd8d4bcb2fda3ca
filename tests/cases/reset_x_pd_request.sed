# rtl/lpm_power_ctrl.sv
# the power-down requests lose their reset and hold what they started with
s/^      pd_request <= '0;$/      pd_request <= pd_request;/
