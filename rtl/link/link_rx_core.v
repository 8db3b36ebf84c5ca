// Word alignment, frame check and loss detection of the input link, in the sclk_rx domain.
module link_rx_core (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  nibble0,        // bit 3 arrived first
    input  wire [3:0]  nibble1,

    output reg         fifo_write,
    output reg  [19:0] fifo_data,      // {channel, current}
    output reg         link_up
);

    localparam [15:0] SYNC       = 16'hF628;
    localparam [8:0]  LOSS_BEATS = 9'd300;   // three frame slots

    // BIT HISTORY
    reg  [11:0] history0, history1;
    wire [11:0] history0_next = {history0[7:0], nibble0};
    wire [11:0] history1_next = {history1[7:0], nibble1};

    // Fabric bit slip. The word ending in the newest nibble is taken at one
    // of four bit offsets, so the CLKDIVF word-align input is not used. The
    // sync comparison is made on the incoming history and registered with it,
    // which keeps the 16-bit compares off the lock path.
    wire [15:0] candidate      [0:3];
    wire [15:0] candidate_next [0:3];
    reg  [3:0]  sync_seen;             // candidate[offset] is the sync word

    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : slip
            assign candidate[offset]      = {history0[11-offset -: 8], history1[11-offset -: 8]};
            assign candidate_next[offset] = {history0_next[11-offset -: 8], history1_next[11-offset -: 8]};
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            history0  <= 12'd0;
            history1  <= 12'd0;
            sync_seen <= 4'd0;
        end else begin
            history0  <= history0_next;
            history1  <= history1_next;
            sync_seen <= {candidate_next[3] == SYNC, candidate_next[2] == SYNC,
                          candidate_next[1] == SYNC, candidate_next[0] == SYNC};
        end
    end

    // ALIGNMENT
    reg        locked;
    reg [1:0]  bit_offset;
    reg [6:0]  beat;                   // beat before the newest nibble

    wire [15:0] word = candidate[bit_offset];

    wire       hunt_hit    = |sync_seen;
    wire [1:0] hunt_offset = sync_seen[0] ? 2'd0 : sync_seen[1] ? 2'd1 : sync_seen[2] ? 2'd2 : 2'd3;

    // FRAME CHECK
    reg  [15:0] crc;
    wire [15:0] crc_next;
    reg  [15:0] samples [0:15];
    reg  [8:0]  since_good;
    reg  [4:0]  write_count;

    // A word is complete after every even beat. Its index is then beat[6:1],
    // so no incremented beat is decoded.
    wire       word_done  = ~beat[0];
    wire [5:0] word_index = beat[6:1];

    link_crc16 frame_crc (
        .crc_in  (!locked || word_index == 6'd0 ? 16'hFFFF : crc),
        .data    (locked ? word : SYNC),
        .crc_out (crc_next)
    );


    always @(posedge clk or posedge rst) begin
        if (rst) begin
            locked      <= 1'b0;
            bit_offset  <= 2'd0;
            beat        <= 7'd0;
            crc         <= 16'hFFFF;
            since_good  <= LOSS_BEATS;
            link_up     <= 1'b0;
            write_count <= 5'd16;
            fifo_write  <= 1'b0;
        end else begin
            // link_up is a flop, because it crosses to the solver domain.
            if (since_good != LOSS_BEATS) since_good <= since_good + 9'd1;
            if (since_good == LOSS_BEATS - 9'd1) link_up <= 1'b0;

            if (!locked) begin
                if (hunt_hit) begin
                    locked     <= 1'b1;
                    bit_offset <= hunt_offset;
                    beat       <= 7'd1;
                    crc        <= crc_next;
                end
            end else begin
                beat <= beat == 7'd99 ? 7'd0 : beat + 7'd1;
                if (word_done) begin
                    if (word_index <= 6'd17) crc <= crc_next;
                    if (word_index == 6'd0 && !sync_seen[bit_offset])
                        locked <= 1'b0;
                    if (word_index == 6'd18 && word == crc) begin
                        since_good  <= 9'd0;
                        link_up     <= 1'b1;
                        write_count <= 5'd0;
                    end
                end
            end

            // Samples leave only after the CRC has passed.
            fifo_write <= !write_count[4];
            if (!write_count[4])
                write_count <= write_count + 5'd1;
        end
    end

    // SAMPLES
    // A frame's samples leave only after its CRC has passed, and by then all
    // 16 have been written, so the sample registers have no reset.
    always @(posedge clk) begin
        if (locked && word_done && word_index >= 6'd2 && word_index <= 6'd17)
            samples[word_index[3:0] - 4'd2] <= word;
        if (!write_count[4])
            fifo_data <= {write_count[3:0], samples[write_count[3:0]]};
    end

endmodule
