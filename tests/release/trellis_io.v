// ECP5 pad cell for the Verilator netlist run, the yosys model less its test of T against z.
`timescale 1ps/1fs

// The yosys model tests T against z, which a pad at the top level cannot
// take in Verilator. Synthesis always drives T, so the test is left out.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign B = 1'bz;
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidirectional_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
