// Receive MAC: strips preamble and SFD, checks the FCS and passes bytes to the transmit domain.
module eth_mac_rx (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] rx_data,
    input  wire       rx_valid,
    input  wire       rx_error,

    // receive-to-transmit FIFO: {end, good, byte}
    output reg        fifo_wr_en,
    output reg  [9:0] fifo_wr_data,
    input  wire       fifo_wr_full,

    output reg [15:0] bad_frames
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam        S_IDLE      = 2'd0;
    localparam        S_PREAMBLE  = 2'd1;
    localparam        S_DATA      = 2'd2;
    localparam        S_DISCARD   = 2'd3;

    reg  [1:0]  state;
    reg  [31:0] crc;
    reg  [11:0] length;
    reg         damaged;
    reg         end_pending;     // end marker still owed to the FIFO
    reg         end_good;
    wire [31:0] crc_next;

    eth_crc32 fcs (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

    // A frame shorter than 64 bytes or longer than 2,047 is never passed on.
    wire length_ok = (length >= 12'd64) && (length != 12'hFFF);

    // The FIFO takes the registered word at the edge after it was decided,
    // so a word is refused when the full flag is high at that edge. A refused
    // byte spoils its frame, and a refused end marker is sent again.
    wire refused      = fifo_wr_en && fifo_wr_full;
    wire byte_refused = refused && !fifo_wr_data[9];
    wire marker_owed  = end_pending || (refused && fifo_wr_data[9]);
    wire frame_good   = !damaged && !byte_refused && length_ok && (crc == CRC_RESIDUE);

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= S_IDLE;
            crc          <= 32'hFFFFFFFF;
            length       <= 12'd0;
            damaged      <= 1'b0;
            end_pending  <= 1'b0;
            end_good     <= 1'b0;
            fifo_wr_en   <= 1'b0;
            fifo_wr_data <= 10'd0;
            bad_frames   <= 16'd0;
        end else begin
            fifo_wr_en <= 1'b0;

            case (state)
            S_IDLE:
                if (rx_valid && !marker_owed)
                    state <= (rx_data == 8'h55) ? S_PREAMBLE : S_DISCARD;

            S_PREAMBLE:
                if (!rx_valid)
                    state <= S_IDLE;
                else if (rx_data == 8'hD5) begin
                    state   <= S_DATA;
                    crc     <= 32'hFFFFFFFF;
                    length  <= 12'd0;
                    damaged <= 1'b0;
                end else if (rx_data != 8'h55)
                    state <= S_DISCARD;

            S_DATA:
                if (rx_valid) begin
                    crc <= crc_next;
                    if (length != 12'hFFF)
                        length <= length + 12'd1;
                    // A byte refused by the FIFO (full, or in reset) spoils the frame.
                    if (fifo_wr_full || rx_error || damaged)
                        damaged <= 1'b1;
                    else begin
                        fifo_wr_en   <= 1'b1;
                        fifo_wr_data <= {2'b00, rx_data};
                    end
                end else begin
                    state       <= S_IDLE;
                    end_pending <= 1'b1;
                    end_good    <= frame_good;
                    if (!frame_good)
                        bad_frames <= bad_frames + 16'd1;
                end

            default:
                if (!rx_valid)
                    state <= S_IDLE;
            endcase

            // END MARKER
            if (marker_owed) begin
                if (!fifo_wr_full && !(state == S_DATA && rx_valid)) begin
                    fifo_wr_en   <= 1'b1;
                    fifo_wr_data <= {1'b1, end_good, 8'd0};
                    end_pending  <= 1'b0;
                end else
                    end_pending <= 1'b1;
            end
        end

endmodule
