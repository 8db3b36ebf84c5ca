// Port-only stand-ins of the vendor primitives and crossing cells for lint.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
module ECLKSYNCB (input wire ECLKI, input wire STOP, output wire ECLKO); endmodule
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (input wire CLKI, input wire RST, input wire ALIGNWD, output wire CDIVX); endmodule
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input wire A, output wire Z); endmodule
module ODDRX2F (input wire SCLK, input wire ECLK, input wire RST, input wire D3, input wire D2, input wire D1, input wire D0, output wire Q); endmodule
module IDDRX2F (input wire D, input wire SCLK, input wire ECLK, input wire RST, input wire ALIGNWD, output wire Q3, output wire Q2, output wire Q1, output wire Q0); endmodule
module reset_sync (input wire clk, input wire rst_in, output wire rst_out); endmodule
module cdc_sync2 #(parameter WIDTH = 1) (input wire clk, input wire rst, input wire [WIDTH-1:0] d, output wire [WIDTH-1:0] q); endmodule
module cdc_pulse (input wire src_clk, input wire src_rst, input wire src_pulse, input wire dst_clk, input wire dst_rst, output wire dst_pulse); endmodule
module cdc_async_fifo #(parameter WIDTH = 8, parameter DEPTH_LOG2 = 4) (
    input wire wr_clk, input wire wr_rst, input wire wr_en, input wire [WIDTH-1:0] wr_data, output wire wr_full,
    input wire rd_clk, input wire rd_rst, input wire rd_en, output wire [WIDTH-1:0] rd_data, output wire rd_empty); endmodule
