// Asynchronous FIFO with gray-coded pointers, first-word fall-through and a whole-crossing reset.
module cdc_async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // CROSSING RESET
    // Both pointers return to zero together. A one-sided reset would leave
    // the other pointer in place and expose stale words.
    wire crossing_rst = wr_rst | rd_rst;
    wire wr_hold;
    wire rd_hold;

    reset_sync wr_reset (.clk(wr_clk), .rst_in(crossing_rst), .rst_out(wr_hold));
    reset_sync rd_reset (.clk(rd_clk), .rst_in(crossing_rst), .rst_out(rd_hold));

    // STORAGE
    reg [WIDTH-1:0]     memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0]  wr_gray;
    reg [DEPTH_LOG2:0]  rd_gray;

    // WRITE SIDE
    reg  [DEPTH_LOG2:0] wr_binary;
    reg                 wr_full_flag;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_sync;

    wire                wr_accept      = wr_en && !wr_full;
    wire [DEPTH_LOG2:0] wr_binary_next = wr_binary + {{DEPTH_LOG2{1'b0}}, wr_accept};
    wire [DEPTH_LOG2:0] wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);
    wire [DEPTH_LOG2:0] rd_gray_wrapped =
        {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]};

    assign wr_full = wr_hold | wr_full_flag;

    always @(posedge wr_clk or posedge wr_hold)
        if (wr_hold) begin
            wr_binary    <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray      <= {(DEPTH_LOG2+1){1'b0}};
            wr_full_flag <= 1'b0;
            rd_gray_meta <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_sync <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            wr_binary    <= wr_binary_next;
            wr_gray      <= wr_gray_next;
            wr_full_flag <= (wr_gray_next == rd_gray_wrapped);
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
        end

    always @(posedge wr_clk)
        if (wr_accept)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;

    // READ SIDE
    reg  [DEPTH_LOG2:0] rd_binary;
    reg                 rd_empty_flag;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_sync;

    wire                rd_accept      = rd_en && !rd_empty;
    wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + {{DEPTH_LOG2{1'b0}}, rd_accept};
    wire [DEPTH_LOG2:0] rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

    assign rd_empty = rd_hold | rd_empty_flag;
    assign rd_data  = memory[rd_binary[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk or posedge rd_hold)
        if (rd_hold) begin
            rd_binary     <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray       <= {(DEPTH_LOG2+1){1'b0}};
            rd_empty_flag <= 1'b1;
            wr_gray_meta  <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_sync  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            rd_binary     <= rd_binary_next;
            rd_gray       <= rd_gray_next;
            rd_empty_flag <= (rd_gray_next == wr_gray_sync);
            wr_gray_meta  <= wr_gray;
            wr_gray_sync  <= wr_gray_meta;
        end

endmodule
