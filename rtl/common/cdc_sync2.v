// Two-flop synchronizer for quasi-static bits.
module cdc_sync2 #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync;

    always @(posedge clk or posedge rst)
        if (rst) begin
            meta <= {WIDTH{1'b0}};
            sync <= {WIDTH{1'b0}};
        end else begin
            meta <= d;
            sync <= meta;
        end

    assign q = sync;

endmodule
