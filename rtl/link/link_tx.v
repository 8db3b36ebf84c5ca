// Output link to one analog card, with its sample crossing and 4:1 output gearing.
module link_tx (
    input  wire        sclk_tx,
    input  wire        eclk_tx,
    input  wire        rst_tx,

    input  wire        clk_solver,
    input  wire        rst_solver,
    input  wire        sample_we,
    input  wire [19:0] sample_data,
    output wire        sample_full,
    output wire        frame_request,
    input  wire        fault_latched,

    output wire        aout_clk,
    output wire [1:0]  aout_d
);

    // RESETS
    wire        rst_tx_unit;
    wire        rst_solver_unit;

    reset_local link_reset (.clk(sclk_tx), .rst_in(rst_tx), .rst_out(rst_tx_unit));
    reset_local solver_reset (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_solver_unit));

    // CROSSINGS
    wire        fifo_empty;
    wire [19:0] fifo_data;
    wire        fifo_read;
    wire        request_tx;
    wire        fault_tx;

    cdc_async_fifo #(.WIDTH(20), .DEPTH_LOG2(5)) sample_fifo (
        .wr_clk   (clk_solver),
        .wr_rst   (rst_solver_unit),
        .wr_en    (sample_we),
        .wr_data  (sample_data),
        .wr_full  (sample_full),
        .rd_clk   (sclk_tx),
        .rd_rst   (rst_tx_unit),
        .rd_en    (fifo_read),
        .rd_data  (fifo_data),
        .rd_empty (fifo_empty)
    );

    cdc_pulse request_crossing (
        .src_clk   (sclk_tx),
        .src_rst   (rst_tx_unit),
        .src_pulse (request_tx),
        .dst_clk   (clk_solver),
        .dst_rst   (rst_solver_unit),
        .dst_pulse (frame_request)
    );

    cdc_sync2 #(.WIDTH(1)) fault_crossing (
        .clk (sclk_tx),
        .rst (rst_tx_unit),
        .d   (fault_latched),
        .q   (fault_tx)
    );

    // FRAME BUILDER
    wire [3:0] lane0, lane1;

    link_tx_core core (
        .clk           (sclk_tx),
        .rst           (rst_tx_unit),
        .fault         (fault_tx),
        .fifo_empty    (fifo_empty),
        .fifo_data     (fifo_data),
        .fifo_read     (fifo_read),
        .frame_request (request_tx),
        .lane0         (lane0),
        .lane1         (lane1)
    );

    // GEARING
    // The forwarded clock toggles with every bit, so its edges line up with
    // the data transitions at the pins.
    ODDRX2F clock_gear (
        .SCLK (sclk_tx), .ECLK (eclk_tx), .RST (rst_tx_unit),
        .D0 (1'b1), .D1 (1'b0), .D2 (1'b1), .D3 (1'b0),
        .Q  (aout_clk)
    );

    ODDRX2F data0_gear (
        .SCLK (sclk_tx), .ECLK (eclk_tx), .RST (rst_tx_unit),
        .D0 (lane0[3]), .D1 (lane0[2]), .D2 (lane0[1]), .D3 (lane0[0]),
        .Q  (aout_d[0])
    );

    ODDRX2F data1_gear (
        .SCLK (sclk_tx), .ECLK (eclk_tx), .RST (rst_tx_unit),
        .D0 (lane1[3]), .D1 (lane1[2]), .D2 (lane1[1]), .D3 (lane1[0]),
        .Q  (aout_d[1])
    );

endmodule
