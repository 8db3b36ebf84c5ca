// Asynchronous FIFO with gray-coded pointers, first-word fall-through and a whole-crossing reset.
module cdc_async_fifo #(
    parameter WIDTH      = 32,
    parameter DEPTH_LOG2 = 4,
    parameter FRAME_LOG2 = 0           // words shown to the reader in whole frames of 2**FRAME_LOG2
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
    localparam [DEPTH_LOG2:0] ONE = 1;

    // CROSSING RESET
    // Both pointers return to zero together. A one-sided reset would leave
    // the other pointer in place and expose stale words. Each side sees the
    // other side's reset through a registered copy kept in this cell, which
    // keeps the path between the domains short. The copy is set without a
    // clock, so both sides still enter reset at once.
    wire wr_rst_copy;
    wire rd_rst_copy;
    wire wr_hold;
    wire rd_hold;

    reset_local wr_copy (.clk(wr_clk), .rst_in(wr_rst), .rst_out(wr_rst_copy));
    reset_local rd_copy (.clk(rd_clk), .rst_in(rd_rst), .rst_out(rd_rst_copy));

    reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst_copy), .rst_out(wr_hold));
    reset_sync rd_reset (.clk(rd_clk), .rst_in(rd_rst | wr_rst_copy), .rst_out(rd_hold));

    // STORAGE
    // The read side keeps two copies, one addressed by the read pointer and
    // one by its successor, so the output register never waits on rd_en.
    reg [WIDTH-1:0]     memory [0:DEPTH-1];
    reg [WIDTH-1:0]     memory_ahead [0:DEPTH-1];
    reg [DEPTH_LOG2:0]  wr_gray;
    reg [DEPTH_LOG2:0]  rd_gray;

    // WRITE SIDE
    // Each pointer is kept with its successor, and the full flag is compared
    // for both outcomes, so the accept decision only selects.
    reg  [DEPTH_LOG2-1:0] wr_address;
    reg  [DEPTH_LOG2:0] wr_binary_plus;
    reg  [DEPTH_LOG2:0] wr_gray_plus;
    reg                 wr_full_flag;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] rd_gray_sync;

    wire                wr_accept        = wr_en && !wr_full;
    wire [DEPTH_LOG2:0] wr_binary_after  = wr_binary_plus + ONE;
    wire [DEPTH_LOG2:0] rd_gray_wrapped  =
        {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]};
    wire                full_if_accepted = wr_gray_plus == rd_gray_wrapped;
    wire                full_if_held     = wr_gray == rd_gray_wrapped;

    assign wr_full = wr_hold | wr_full_flag;

    always @(posedge wr_clk or posedge wr_hold)
        if (wr_hold) begin
            wr_address     <= {DEPTH_LOG2{1'b0}};
            wr_binary_plus <= ONE;
            wr_gray        <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_plus   <= ONE;
            wr_full_flag   <= 1'b0;
            rd_gray_meta   <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_sync   <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (wr_accept) begin
                wr_address     <= wr_binary_plus[DEPTH_LOG2-1:0];
                wr_binary_plus <= wr_binary_after;
                wr_gray        <= wr_gray_plus;
                wr_gray_plus   <= wr_binary_after ^ (wr_binary_after >> 1);
            end
            wr_full_flag <= wr_accept ? full_if_accepted : full_if_held;
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
        end

    always @(posedge wr_clk)
        if (wr_accept) begin
            memory[wr_address]       <= wr_data;
            memory_ahead[wr_address] <= wr_data;
        end

    // READ SIDE
    reg  [DEPTH_LOG2-1:0] rd_address;
    reg  [DEPTH_LOG2:0] rd_binary_plus;
    reg  [DEPTH_LOG2:0] rd_gray_plus;
    reg                 rd_empty_flag;
    reg  [WIDTH-1:0]    rd_word;
    // A FIFO that shows whole frames leaves these two unused.
    /* verilator lint_off UNUSEDSIGNAL */
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_meta;
    (* async_reg = "true" *) reg [DEPTH_LOG2:0] wr_gray_sync;
    /* verilator lint_on UNUSEDSIGNAL */

    wire                rd_accept         = rd_en && !rd_empty;
    wire [DEPTH_LOG2:0] rd_binary_after   = rd_binary_plus + ONE;
    wire                empty_if_accepted;
    wire                empty_if_held;

    assign rd_empty = rd_hold | rd_empty_flag;
    assign rd_data  = rd_word;

    always @(posedge rd_clk or posedge rd_hold)
        if (rd_hold) begin
            rd_address     <= {DEPTH_LOG2{1'b0}};
            rd_binary_plus <= ONE;
            rd_gray        <= {(DEPTH_LOG2+1){1'b0}};
            rd_gray_plus   <= ONE;
            rd_empty_flag  <= 1'b1;
            wr_gray_meta   <= {(DEPTH_LOG2+1){1'b0}};
            wr_gray_sync   <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (rd_accept) begin
                rd_address     <= rd_binary_plus[DEPTH_LOG2-1:0];
                rd_binary_plus <= rd_binary_after;
                rd_gray        <= rd_gray_plus;
                rd_gray_plus   <= rd_binary_after ^ (rd_binary_after >> 1);
            end
            rd_empty_flag <= rd_accept ? empty_if_accepted : empty_if_held;
            wr_gray_meta  <= wr_gray;
            wr_gray_sync  <= wr_gray_meta;
        end

    // FRAME PUBLICATION
    // With frames, the reader sees a gray-coded count of whole frames, which
    // moves after the last word of each frame. Words of a frame cut by a reset
    // are never shown, because the reset clears both sides first.
    generate
        if (FRAME_LOG2 == 0) begin : by_word
            assign empty_if_accepted = rd_gray_plus == wr_gray_sync;
            assign empty_if_held     = rd_gray == wr_gray_sync;
        end else begin : by_frame
            localparam FRAMES_LOG2 = DEPTH_LOG2 - FRAME_LOG2;

            reg  [FRAMES_LOG2:0] frame_binary;
            reg  [FRAMES_LOG2:0] frame_gray;
            (* async_reg = "true" *) reg [FRAMES_LOG2:0] frame_gray_meta;
            (* async_reg = "true" *) reg [FRAMES_LOG2:0] frame_gray_sync;
            reg  [DEPTH_LOG2:0]  rd_binary;
            reg  [FRAMES_LOG2:0] frames_seen;
            integer              k;

            wire [FRAMES_LOG2:0] frame_after = frame_binary + 1'b1;
            wire                 frame_last  = wr_accept && &wr_address[FRAME_LOG2-1:0];

            always @(posedge wr_clk or posedge wr_hold)
                if (wr_hold) begin
                    frame_binary <= {(FRAMES_LOG2+1){1'b0}};
                    frame_gray   <= {(FRAMES_LOG2+1){1'b0}};
                end else if (frame_last) begin
                    frame_binary <= frame_after;
                    frame_gray   <= frame_after ^ (frame_after >> 1);
                end

            always @(posedge rd_clk or posedge rd_hold)
                if (rd_hold) begin
                    frame_gray_meta <= {(FRAMES_LOG2+1){1'b0}};
                    frame_gray_sync <= {(FRAMES_LOG2+1){1'b0}};
                    rd_binary       <= {(DEPTH_LOG2+1){1'b0}};
                end else begin
                    frame_gray_meta <= frame_gray;
                    frame_gray_sync <= frame_gray_meta;
                    if (rd_accept)
                        rd_binary <= rd_binary_plus;
                end

            always @* begin
                frames_seen[FRAMES_LOG2] = frame_gray_sync[FRAMES_LOG2];
                for (k = FRAMES_LOG2 - 1; k >= 0; k = k - 1)
                    frames_seen[k] = frames_seen[k+1] ^ frame_gray_sync[k];
            end

            wire [DEPTH_LOG2:0] words_shown = {frames_seen, {FRAME_LOG2{1'b0}}};

            assign empty_if_accepted = rd_binary_plus == words_shown;
            assign empty_if_held     = rd_binary == words_shown;
        end
    endgenerate

    // OUTPUT REGISTER
    // The word at the read pointer is reloaded every cycle. A word becomes
    // visible two read edges after its write, so the register has already
    // taken it by the time rd_empty falls.
    always @(posedge rd_clk)
        rd_word <= rd_accept ? memory_ahead[rd_binary_plus[DEPTH_LOG2-1:0]]
                             : memory[rd_address];

endmodule
