// Transmit MAC: preamble, SFD, padding, FCS and inter-frame gap around a frame held in the transmit buffer.
module eth_mac_tx (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire [10:0] length,          // bytes before padding and FCS
    output wire        busy,

    // transmit buffer, 16 bits a word, first byte in the upper half
    output wire [9:0]  buffer_addr,
    input  wire [15:0] buffer_data,

    output reg  [7:0]  tx_data,
    output reg         tx_valid
);

    localparam S_IDLE     = 3'd0;
    localparam S_PREAMBLE = 3'd1;
    localparam S_DATA     = 3'd2;
    localparam S_FCS      = 3'd3;
    localparam S_GAP      = 3'd4;

    reg  [2:0]  state;
    reg  [10:0] count;
    reg  [10:0] frame_length;
    reg  [10:0] payload_last;       // count of the last buffer byte
    reg  [10:0] data_last;          // count of the last byte before the FCS
    reg         in_payload;
    reg  [31:0] crc;
    wire [7:0]  data_byte;
    wire [31:0] crc_next;

    assign busy = (state != S_IDLE) || start;

    // BUFFER READ
    // The buffer's output register is ahead of the byte mux and the CRC, so
    // the word for a byte is addressed two cycles ahead.
    wire [15:0] word  = buffer_data;
    wire [9:0]  ahead = count[10:1] + 10'd1;

    assign buffer_addr = (state == S_DATA) ? ahead : 10'd0;

    assign data_byte = !in_payload ? 8'h00 : (count[0] ? word[7:0] : word[15:8]);

    eth_crc32 fcs (.crc_in(crc), .data(data_byte), .crc_out(crc_next));

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= S_IDLE;
            count        <= 11'd0;
            frame_length <= 11'd0;
            payload_last <= 11'd0;
            data_last    <= 11'd0;
            in_payload   <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            tx_data      <= 8'd0;
            tx_valid     <= 1'b0;
        end else begin
            case (state)
            S_IDLE: begin
                tx_valid <= 1'b0;
                tx_data  <= 8'd0;
                if (start) begin
                    state        <= S_PREAMBLE;
                    frame_length <= length;
                    count        <= 11'd0;
                end
            end

            // The end counts are derived during the preamble, so the data
            // state compares registers only. Frames are padded to 60 bytes.
            S_PREAMBLE: begin
                payload_last <= frame_length - 11'd1;
                data_last    <= ((frame_length < 11'd60) ? 11'd60 : frame_length) - 11'd1;
                in_payload   <= frame_length != 11'd0;
                tx_valid <= 1'b1;
                tx_data  <= (count == 11'd7) ? 8'hD5 : 8'h55;
                count    <= count + 11'd1;
                crc      <= 32'hFFFFFFFF;
                if (count == 11'd7) begin
                    state <= S_DATA;
                    count <= 11'd0;
                end
            end

            S_DATA: begin
                tx_valid <= 1'b1;
                tx_data  <= data_byte;
                crc      <= crc_next;
                count    <= count + 11'd1;
                if (count == payload_last)
                    in_payload <= 1'b0;
                if (count == data_last) begin
                    state <= S_FCS;
                    count <= 11'd0;
                end
            end

            S_FCS: begin
                tx_valid <= 1'b1;
                tx_data  <= ~crc[7:0];
                crc      <= {8'd0, crc[31:8]};
                count    <= count + 11'd1;
                if (count == 11'd3) begin
                    state <= S_GAP;
                    count <= 11'd0;
                end
            end

            default: begin
                tx_valid <= 1'b0;
                tx_data  <= 8'd0;
                count    <= count + 11'd1;
                if (count == 11'd11)
                    state <= S_IDLE;
            end
            endcase
        end

endmodule
