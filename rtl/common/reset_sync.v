// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    // The initial value gives a power-up reset from configuration, before
    // any clock runs, so it is kept beside the asynchronous set.
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) reg [1:0] stage = 2'b11;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst_out = stage[1];

endmodule
