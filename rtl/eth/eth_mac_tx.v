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
    reg         last_step;          // last cycle of the present state
    reg  [10:0] frame_length;
    reg         short_frame;        // under 60 bytes, padded
    reg  [10:0] payload_last;       // count of the last buffer byte
    reg  [10:0] data_last;          // count of the last byte before the FCS
    reg  [10:0] payload_near_count; // payload_last - 2
    reg  [10:0] data_near_count;    // data_last - 2
    reg         payload_end;        // count == payload_last
    reg         payload_near;       // count == payload_last - 1
    reg         data_near;          // count == data_last - 1
    reg         in_payload;

    assign busy = (state != S_IDLE) || start;

    // BUFFER READ
    // The buffer's output register and one more register are ahead of the
    // byte mux, so the word for a byte is addressed three bytes ahead.
    // read_word is (count + 3) / 2 in the data state and 0 in the preamble
    // until its last byte.
    reg  [9:0]  read_word;
    reg  [15:0] word;               // buffer_data one cycle on
    reg  [31:0] word_term_high;     // CRC share of each byte of word
    reg  [31:0] word_term_low;
    wire [31:0] buffer_term_high, buffer_term_low;

    assign buffer_addr = read_word;

    eth_crc32 fcs_high (.crc_in(32'd0), .data(buffer_data[15:8]), .crc_out(buffer_term_high));
    eth_crc32 fcs_low  (.crc_in(32'd0), .data(buffer_data[7:0]), .crc_out(buffer_term_low));

    // BYTE STAGE
    // The byte mux is registered ahead of the CRC, so the output lags the
    // state by one cycle. The FCS bytes are taken from the CRC in the output
    // stage, after the last data byte has entered it. The CRC step is linear,
    // so the byte's share is selected here and added to the register's own
    // step in the output stage.
    reg         byte_valid;
    reg  [7:0]  byte_value;
    reg  [31:0] byte_term;
    reg         byte_data;
    reg         byte_fcs;
    reg  [31:0] crc;
    wire [31:0] crc_shifted;        // CRC step of the register with a zero byte
    wire [7:0]  next_byte  = !in_payload ? 8'h00 : (count[0] ? word[7:0] : word[15:8]);
    wire [31:0] next_term  = !in_payload ? 32'd0 : (count[0] ? word_term_low : word_term_high);

    eth_crc32 fcs_register (.crc_in(crc), .data(8'd0), .crc_out(crc_shifted));

    always @(posedge clk or posedge rst)
        if (rst) begin
            state              <= S_IDLE;
            count              <= 11'd0;
            last_step          <= 1'b0;
            short_frame        <= 1'b0;
            payload_last       <= 11'd0;
            data_last          <= 11'd0;
            payload_near_count <= 11'd0;
            data_near_count    <= 11'd0;
            payload_end        <= 1'b0;
            payload_near       <= 1'b0;
            data_near          <= 1'b0;
            in_payload         <= 1'b0;
            read_word          <= 10'd0;
            byte_valid         <= 1'b0;
            byte_value         <= 8'd0;
            byte_data          <= 1'b0;
            byte_fcs           <= 1'b0;
        end else begin
            count          <= last_step ? 11'd0 : count + 11'd1;
            read_word      <= 10'd0;
            byte_data      <= state == S_DATA;
            byte_fcs       <= state == S_FCS;

            case (state)
            S_IDLE: begin
                byte_valid <= 1'b0;
                byte_value <= 8'd0;
                count      <= 11'd0;
                last_step  <= 1'b0;
                if (start)
                    state <= S_PREAMBLE;
            end

            // The end counts settle over the first preamble cycles, so the
            // data state compares registers only. Frames are padded to 60
            // bytes. last_step is set a cycle ahead and clears count, and
            // outside the data state count stays below 12, so only its low
            // bits are compared.
            S_PREAMBLE: begin
                short_frame     <= frame_length < 11'd60;
                payload_last    <= frame_length - 11'd1;
                data_last       <= (short_frame ? 11'd60 : frame_length) - 11'd1;
                payload_near_count <= payload_last - 11'd2;
                data_near_count <= data_last - 11'd2;
                payload_end     <= payload_last == 11'd0;
                payload_near    <= payload_last == 11'd1;
                data_near       <= 1'b0;
                in_payload      <= frame_length != 11'd0;
                byte_valid      <= 1'b1;
                byte_value      <= last_step ? 8'hD5 : 8'h55;
                last_step       <= count[3:0] == 4'd6;
                if (count[3:0] == 4'd6 || last_step)
                    read_word <= 10'd1;
                // The padded frame has 60 data bytes at least, so the data
                // state never ends in its first two cycles.
                if (last_step) begin
                    state     <= S_DATA;
                    last_step <= 1'b0;
                end
            end

            S_DATA: begin
                byte_value  <= next_byte;
                read_word   <= read_word + {9'd0, !count[0]};
                payload_near <= count == payload_near_count;
                payload_end  <= payload_near;
                data_near   <= count == data_near_count;
                last_step   <= data_near;
                if (payload_end)
                    in_payload <= 1'b0;
                if (last_step) begin
                    state     <= S_FCS;
                    last_step <= 1'b0;
                end
            end

            S_FCS: begin
                last_step <= count[3:0] == 4'd2;
                if (last_step) begin
                    state     <= S_GAP;
                    last_step <= 1'b0;
                end
            end

            default: begin
                byte_valid <= 1'b0;
                byte_value <= 8'd0;
                last_step  <= count[3:0] == 4'd10;
                if (last_step)
                    state <= S_IDLE;
            end
            endcase
        end

    // The buffer words, their CRC shares and the frame length are read only
    // in the states that follow their loads, so they have no reset.
    always @(posedge clk) begin
        word           <= buffer_data;
        word_term_high <= buffer_term_high;
        word_term_low  <= buffer_term_low;
        byte_term      <= next_term;
        if (state == S_IDLE && start)
            frame_length <= length;
    end

    // OUTPUT STAGE
    always @(posedge clk or posedge rst)
        if (rst) begin
            crc      <= 32'hFFFFFFFF;
            tx_data  <= 8'd0;
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= byte_valid;
            tx_data  <= byte_fcs ? ~crc[7:0] : byte_value;
            if (byte_data)
                crc <= crc_shifted ^ byte_term;
            else if (byte_fcs)
                crc <= {8'd0, crc[31:8]};
            else
                crc <= 32'hFFFFFFFF;
        end

endmodule
