# rtl/lpm_tx_merge.sv
# the bypass decision takes the synchronized link reset again beside its registered copy
s/^  assign take_bypass = link_up \&\& /  assign take_bypass = link_rst_n \&\& link_up \&\& /
