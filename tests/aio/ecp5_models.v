// Behavioural models of the ECP5 gearing and edge-clock primitives for Icarus.
`timescale 1ns/1ps

module ECLKBRIDGECS (input wire CLK0, input wire CLK1, input wire SEL, output wire ECSOUT);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

module ECLKSYNCB (input wire ECLKI, input wire STOP, output wire ECLKO);
    assign ECLKO = ECLKI & ~STOP;
endmodule

// The divided clock moves 100 ps after the edge clock so that the gearing
// models see the edge-clock phase without a race.
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
    input wire CLKI, input wire RST, input wire ALIGNWD, output reg CDIVX
);
    initial CDIVX = 1'b0;
    always @(posedge CLKI or posedge RST)
        if (RST) CDIVX <= #0.1 1'b0;
        else     CDIVX <= #0.1 ~CDIVX;
endmodule

module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (
    input wire A, output wire Z
);
    assign Z = A;
endmodule

// D0 leaves first.
module ODDRX2F #(parameter GSR = "DISABLED") (
    input wire SCLK, input wire ECLK, input wire RST,
    input wire D3, input wire D2, input wire D1, input wire D0,
    output reg Q
);
    reg [3:0] word, shift;
    initial begin Q = 1'b0; shift = 4'b0; word = 4'b0; end
    always @(posedge SCLK) word <= RST ? 4'b0 : {D3, D2, D1, D0};
    always @(posedge ECLK) begin
        if (!SCLK) begin Q <= word[0]; shift <= word; end
        else       Q <= shift[2];
    end
    always @(negedge ECLK) begin
        if (SCLK) Q <= shift[1];
        else      Q <= shift[3];
    end
endmodule

// Q0 holds the earliest bit of the four.
module IDDRX2F #(parameter GSR = "DISABLED") (
    input wire D, input wire SCLK, input wire ECLK, input wire RST, input wire ALIGNWD,
    output reg Q3, output reg Q2, output reg Q1, output reg Q0
);
    reg [3:0] shift;
    initial begin shift = 4'b0; {Q3, Q2, Q1, Q0} = 4'b0; end
    always @(posedge ECLK) begin
        shift <= {D, shift[3:1]};
        if (!SCLK) {Q3, Q2, Q1, Q0} <= RST ? 4'b0 : shift;
    end
    always @(negedge ECLK) shift <= {D, shift[3:1]};
endmodule
