// Single-word handshake between clock domains with a whole-crossing reset.
module cdc_handshake #(
    parameter WIDTH = 32
) (
    input  wire             src_clk,
    input  wire             src_rst,
    input  wire             src_valid,
    input  wire [WIDTH-1:0] src_data,
    output wire             src_busy,
    input  wire             dst_clk,
    input  wire             dst_rst,
    output reg              dst_valid,
    output reg  [WIDTH-1:0] dst_data
);

    // CROSSING RESET
    // Either reset puts both sides in reset at once, without a clock. Each
    // side sees the other side's reset through a registered copy kept in this
    // cell, which keeps the path between the domains short.
    wire src_rst_copy;
    wire dst_rst_copy;
    wire src_hold;
    wire dst_hold;

    reset_local src_copy (.clk(src_clk), .rst_in(src_rst), .rst_out(src_rst_copy));
    reset_local dst_copy (.clk(dst_clk), .rst_in(dst_rst), .rst_out(dst_rst_copy));

    reset_sync src_reset (.clk(src_clk), .rst_in(src_rst | dst_rst_copy), .rst_out(src_hold));
    reset_sync dst_reset (.clk(dst_clk), .rst_in(dst_rst | src_rst_copy), .rst_out(dst_hold));

    // SOURCE
    reg             request;
    reg [WIDTH-1:0] held;
    (* async_reg = "true" *) reg acknowledge_meta;
    (* async_reg = "true" *) reg acknowledge_sync;
    wire            acknowledge;

    assign src_busy = src_hold | (request ^ acknowledge_sync);

    always @(posedge src_clk or posedge src_hold)
        if (src_hold) begin
            request          <= 1'b0;
            acknowledge_meta <= 1'b0;
            acknowledge_sync <= 1'b0;
        end else begin
            acknowledge_meta <= acknowledge;
            acknowledge_sync <= acknowledge_meta;
            if (src_valid && !src_busy)
                request <= ~request;
        end

    // Data register is loaded only when idle, so it is stable whenever the
    // destination samples it.
    always @(posedge src_clk)
        if (src_valid && !src_busy)
            held <= src_data;

    // DESTINATION
    (* async_reg = "true" *) reg request_meta;
    (* async_reg = "true" *) reg request_sync;
    reg request_seen;

    assign acknowledge = request_seen;

    always @(posedge dst_clk or posedge dst_hold)
        if (dst_hold) begin
            request_meta <= 1'b0;
            request_sync <= 1'b0;
            request_seen <= 1'b0;
            dst_valid    <= 1'b0;
        end else begin
            request_meta <= request;
            request_sync <= request_meta;
            request_seen <= request_sync;
            dst_valid    <= request_sync ^ request_seen;
        end

    always @(posedge dst_clk)
        if (request_sync ^ request_seen)
            dst_data <= held;

endmodule
