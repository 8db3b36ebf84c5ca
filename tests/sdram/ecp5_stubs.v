// Port-only ECP5 I/O primitives for lint runs of the SDRAM pads.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off DECLFILENAME */
module OFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
    parameter GSR = "ENABLED";
    assign Q = D;
endmodule
module OFS1P3BX (input PD, input D, input SP, input SCLK, output Q);
    parameter GSR = "ENABLED";
    assign Q = D;
endmodule
module OFS1P3IX (input CD, input D, input SP, input SCLK, output Q);
    parameter GSR = "ENABLED";
    assign Q = D;
endmodule
module OFS1P3JX (input PD, input D, input SP, input SCLK, output Q);
    parameter GSR = "ENABLED";
    assign Q = D;
endmodule
module IFS1P3DX (input CD, input D, input SP, input SCLK, output Q);
    parameter GSR = "ENABLED";
    assign Q = D;
endmodule
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    parameter GSR = "ENABLED";
    assign Q = D0;
endmodule
module BB (input I, input T, output O, inout B);
    assign O = I;
endmodule
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
