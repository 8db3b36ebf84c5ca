// Two clock domains joined by each crossing cell.
module two_clocks (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       rst_n,
    input  wire       write,
    input  wire [7:0] word,
    input  wire       read,
    output wire [7:0] fifo_word,
    output wire       fifo_empty,
    output wire       fifo_full,
    input  wire       offer,
    output wire       offer_busy,
    output wire       bus_valid,
    output wire [7:0] bus_word,
    input  wire       strobe,
    output wire       strobe_seen,
    output wire       level_seen
);

    // RESETS
    wire rst_a_domain, rst_b_domain, rst_a, rst_b;

    reset_sync domain_a (.clk(clk_a), .rst_in(~rst_n), .rst_out(rst_a_domain));
    reset_sync domain_b (.clk(clk_b), .rst_in(~rst_n), .rst_out(rst_b_domain));
    reset_local copy_a (.clk(clk_a), .rst_in(rst_a_domain), .rst_out(rst_a));
    reset_local copy_b (.clk(clk_b), .rst_in(rst_b_domain), .rst_out(rst_b));

    // CROSSINGS
    reg [7:0] offered;
    reg       level;

    always @(posedge clk_a) offered <= word + 8'd1;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a) level <= 1'b0;
        else if (strobe_seen) level <= ~level;

    cdc_async_fifo #(.WIDTH(8), .DEPTH_LOG2(3)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_en(write), .wr_data(word), .wr_full(fifo_full),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_en(read), .rd_data(fifo_word), .rd_empty(fifo_empty));

    cdc_handshake #(.WIDTH(8)) bus (
        .src_clk(clk_a), .src_rst(rst_a), .src_valid(offer), .src_data(offered), .src_busy(offer_busy),
        .dst_clk(clk_b), .dst_rst(rst_b), .dst_valid(bus_valid), .dst_data(bus_word));

    cdc_pulse pulse (
        .src_clk(clk_b), .src_rst(rst_b), .src_pulse(strobe),
        .dst_clk(clk_a), .dst_rst(rst_a), .dst_pulse(strobe_seen));

    cdc_sync2 level_sync (.clk(clk_b), .rst(rst_b), .d(level), .q(level_seen));

endmodule
