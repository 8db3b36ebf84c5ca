// Toggle synchronizer carrying single-cycle pulses between clock domains.
module cdc_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output reg  dst_pulse
);

    // CROSSING RESET
    // Either reset clears both toggles. A one-sided reset would leave the
    // toggles unequal and emit a pulse that was never sent. The other side's
    // reset comes from a registered copy kept in this cell.
    wire src_rst_copy;
    wire dst_rst_copy;
    wire src_hold;
    wire dst_hold;

    reset_local src_copy (.clk(src_clk), .rst_in(src_rst), .rst_out(src_rst_copy));
    reset_local dst_copy (.clk(dst_clk), .rst_in(dst_rst), .rst_out(dst_rst_copy));

    reset_sync src_reset (.clk(src_clk), .rst_in(src_rst | dst_rst_copy), .rst_out(src_hold));
    reset_sync dst_reset (.clk(dst_clk), .rst_in(dst_rst | src_rst_copy), .rst_out(dst_hold));

    // SOURCE
    reg toggle;

    always @(posedge src_clk or posedge src_hold)
        if (src_hold)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= ~toggle;

    // DESTINATION
    (* async_reg = "true" *) reg toggle_meta;
    (* async_reg = "true" *) reg toggle_sync;
    reg toggle_seen;

    always @(posedge dst_clk or posedge dst_hold)
        if (dst_hold) begin
            toggle_meta <= 1'b0;
            toggle_sync <= 1'b0;
            toggle_seen <= 1'b0;
            dst_pulse   <= 1'b0;
        end else begin
            toggle_meta <= toggle;
            toggle_sync <= toggle_meta;
            toggle_seen <= toggle_sync;
            dst_pulse   <= toggle_sync ^ toggle_seen;
        end

endmodule
