// Behavioural stand-ins for the ECP5 I/O primitives used by the SDRAM pads.
`timescale 1ns/1ps

module OFS1P3DX (input CD, input D, input SP, input SCLK, output reg Q);
    parameter GSR = "ENABLED";
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3BX (input PD, input D, input SP, input SCLK, output reg Q);
    parameter GSR = "ENABLED";
    always @(posedge SCLK or posedge PD)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module OFS1P3IX (input CD, input D, input SP, input SCLK, output reg Q);
    parameter GSR = "ENABLED";
    always @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3JX (input PD, input D, input SP, input SCLK, output reg Q);
    parameter GSR = "ENABLED";
    always @(posedge SCLK)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module IFS1P3DX (input CD, input D, input SP, input SCLK, output reg Q);
    parameter GSR = "ENABLED";
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
    parameter GSR = "ENABLED";
    reg rise_q;
    reg fall_q;
    always @(posedge SCLK or posedge RST)
        if (RST) rise_q <= 1'b0;
        else rise_q <= D0;
    always @(negedge SCLK or posedge RST)
        if (RST) fall_q <= 1'b0;
        else fall_q <= D1;
    assign Q = SCLK ? rise_q : fall_q;
endmodule

module BB (input I, input T, output O, inout B);
    parameter real OUT_DELAY = 4.0;  // assumed pad clock-to-out, as on the command pins
    parameter real IN_DELAY  = 1.0;
    assign #(OUT_DELAY) B = T ? 1'bz : I;
    assign #(IN_DELAY) O = B;
endmodule
