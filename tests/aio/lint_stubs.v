// Port-only stand-ins of the vendor primitives for lint.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
module ECLKSYNCB (input wire ECLKI, input wire STOP, output wire ECLKO); endmodule
module ECLKBRIDGECS (input wire CLK0, input wire CLK1, input wire SEL, output wire ECSOUT); endmodule
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (input wire CLKI, input wire RST, input wire ALIGNWD, output wire CDIVX); endmodule
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input wire A, output wire Z); endmodule
module ODDRX2F (input wire SCLK, input wire ECLK, input wire RST, input wire D3, input wire D2, input wire D1, input wire D0, output wire Q); endmodule
module IDDRX2F (input wire D, input wire SCLK, input wire ECLK, input wire RST, input wire ALIGNWD, output wire Q3, output wire Q2, output wire Q1, output wire Q0); endmodule
