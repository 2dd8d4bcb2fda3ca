// black boxes for the register list: the kit's clock gate, and the SRAM, whose words are no register of the design
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule

module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
endmodule
