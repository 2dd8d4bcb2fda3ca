# rtl/lpm_async_fifo.sv
# the storage entries' gate enables take the write side's reset again
s/^  assign write_accepted = write_enable;$/  assign write_accepted = write_rst_n \&\& write_enable;/
