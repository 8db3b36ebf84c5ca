// Word alignment, frame check and loss detection of the input link, in the sclk_rx domain.
module link_rx_core (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  nibble0,        // bit 3 arrived first
    input  wire [3:0]  nibble1,

    output reg         fifo_write,
    output reg  [19:0] fifo_data,      // {channel, current}
    output wire        link_up
);

    localparam [15:0] SYNC       = 16'hF628;
    localparam [8:0]  LOSS_BEATS = 9'd300;   // three frame slots

    integer i;

    // BIT HISTORY
    reg [11:0] history0, history1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            history0 <= 12'd0;
            history1 <= 12'd0;
        end else begin
            history0 <= {history0[7:0], nibble0};
            history1 <= {history1[7:0], nibble1};
        end
    end

    // Fabric bit slip. The word ending in the newest nibble is taken at one
    // of four bit offsets, so the CLKDIVF word-align input is not used.
    wire [15:0] candidate [0:3];
    genvar offset;
    generate
        for (offset = 0; offset < 4; offset = offset + 1) begin : slip
            assign candidate[offset] = {history0[11-offset -: 8], history1[11-offset -: 8]};
        end
    endgenerate

    // ALIGNMENT
    reg        locked;
    reg [1:0]  bit_offset;
    reg [6:0]  beat;                   // beat before the newest nibble

    wire [15:0] word = candidate[bit_offset];

    reg        hunt_hit;
    reg [1:0]  hunt_offset;

    always @(*) begin
        hunt_hit    = 1'b0;
        hunt_offset = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (candidate[i] == SYNC) begin
                hunt_hit    = 1'b1;
                hunt_offset = i[1:0];
            end
    end

    // FRAME CHECK
    reg  [15:0] crc;
    wire [15:0] crc_next;
    reg  [15:0] samples [0:15];
    reg  [8:0]  since_good;
    reg  [4:0]  write_count;

    wire next_word_done = beat == 7'd99 ? 1'b0 : ~beat[0];
    wire [6:0] beat_next = beat == 7'd99 ? 7'd0 : beat + 7'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] next_index = beat_next[6:1];
    /* verilator lint_on UNUSEDSIGNAL */

    link_crc16 frame_crc (
        .crc_in  (!locked || next_index == 6'd0 ? 16'hFFFF : crc),
        .data    (locked ? word : SYNC),
        .crc_out (crc_next)
    );

    assign link_up = since_good < LOSS_BEATS;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            locked      <= 1'b0;
            bit_offset  <= 2'd0;
            beat        <= 7'd0;
            crc         <= 16'hFFFF;
            since_good  <= LOSS_BEATS;
            write_count <= 5'd16;
            fifo_write  <= 1'b0;
            fifo_data   <= 20'd0;
            for (i = 0; i < 16; i = i + 1) samples[i] <= 16'd0;
        end else begin
            if (since_good != LOSS_BEATS) since_good <= since_good + 9'd1;

            if (!locked) begin
                if (hunt_hit) begin
                    locked     <= 1'b1;
                    bit_offset <= hunt_offset;
                    beat       <= 7'd1;
                    crc        <= crc_next;
                end
            end else begin
                beat <= beat_next;
                if (next_word_done) begin
                    if (next_index <= 6'd17) crc <= crc_next;
                    if (next_index == 6'd0 && word != SYNC)
                        locked <= 1'b0;
                    if (next_index >= 6'd2 && next_index <= 6'd17)
                        samples[next_index[3:0] - 4'd2] <= word;
                    if (next_index == 6'd18 && word == crc) begin
                        since_good  <= 9'd0;
                        write_count <= 5'd0;
                    end
                end
            end

            // Samples leave only after the CRC has passed.
            fifo_write <= !write_count[4];
            if (!write_count[4]) begin
                fifo_data   <= {write_count[3:0], samples[write_count[3:0]]};
                write_count <= write_count + 5'd1;
            end
        end
    end

endmodule
