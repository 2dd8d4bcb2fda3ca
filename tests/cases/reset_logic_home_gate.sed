# rtl/lpm_flow_table_half.sv
# the home entries' gates lose their reset term, so the core reset reaches them only as data
s/\.enable(home_write | !rst_n)/.enable(home_write)/
