// Registered copy of a domain reset, asserted at once and released on the second clock edge.
module reset_local (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // The initial value keeps the copy in reset from configuration. Synthesis
    // must not merge copies that share an input, or the one left would fan
    // out across the device again. An attribute here does not reach the
    // flop cells, so flow/synth.sh sets keep on them.
    /* verilator lint_off PROCASSINIT */
    reg [1:0] stage = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst_out = stage[1];

endmodule
