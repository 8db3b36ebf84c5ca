// Frame builder and safe-state ramp of one output link, in the sclk_tx domain.
module link_tx_core (
    input  wire        clk,
    input  wire        rst,
    input  wire        fault,

    input  wire        fifo_empty,
    input  wire [19:0] fifo_data,      // {channel, code}
    output wire        fifo_read,
    output wire        frame_request,

    output reg  [3:0]  lane0,          // bit 3 leaves first
    output reg  [3:0]  lane1
);

    localparam [15:0] SYNC = 16'hF628;
    localparam [15:0] IDLE = 16'hAAAA;

    localparam [1:0] MODE_ZERO = 2'd0;
    localparam [1:0] MODE_LIVE = 2'd1;
    localparam [1:0] MODE_RAMP = 2'd2;

    localparam [6:0] REQUEST_BEAT = 7'd50;
    localparam [6:0] LOAD_BEAT    = 7'd3;

    // FRAME COUNTER
    reg [6:0]  beat;
    reg [15:0] sequence_number;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            beat            <= 7'd0;
            sequence_number <= 16'd0;
        end else begin
            beat <= beat == 7'd99 ? 7'd0 : beat + 7'd1;
            if (beat == 7'd99) sequence_number <= sequence_number + 16'd1;
        end
    end

    assign frame_request = beat == REQUEST_BEAT;

    // SAMPLE STAGING
    // The FIFO is drained only outside the sample words and only while no
    // whole set waits, so a late set never mixes with the set being sent.
    reg [15:0] stage [0:15];
    reg [3:0]  expect_channel;
    reg        set_ready;

    wire drain_window = beat >= 7'd38 || beat < LOAD_BEAT;
    assign fifo_read = !fifo_empty && drain_window && !set_ready;

    wire [3:0] fifo_channel = fifo_data[19:16];
    wire       load = beat == LOAD_BEAT;

    // A set is sent only after all 16 channels have been staged in order, so
    // the staging registers have no reset.
    always @(posedge clk)
        if (fifo_read)
            stage[fifo_channel] <= fifo_data[15:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            expect_channel <= 4'd0;
            set_ready      <= 1'b0;
        end else begin
            if (load) set_ready <= 1'b0;
            if (fifo_read) begin
                if (fifo_channel == expect_channel) begin
                    expect_channel <= expect_channel + 4'd1;
                    if (fifo_channel == 4'd15) set_ready <= 1'b1;
                end else begin
                    expect_channel <= fifo_channel == 4'd0 ? 4'd1 : 4'd0;
                end
            end
        end
    end

    // MODE
    reg  [1:0] mode;
    reg  [3:0] ramp_step;
    reg  frame_live;
    wire decide_live = set_ready && !fault && mode != MODE_RAMP;
    wire live_now    = load ? decide_live : frame_live;

    wire [3:0] ramp_next = mode == MODE_LIVE ? 4'd1
                         : mode == MODE_RAMP ? ramp_step + 4'd1 : 4'd10;
    wire [3:0] ramp_weight = 4'd10 - ramp_next;
    reg  [3:0] frame_weight;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode       <= MODE_ZERO;
            ramp_step  <= 4'd10;
            frame_live   <= 1'b0;
            frame_weight <= 4'd0;
        end else if (load) begin
            frame_live   <= decide_live;
            frame_weight <= ramp_weight;
            if (decide_live) begin
                mode      <= MODE_LIVE;
                ramp_step <= 4'd0;
            end else begin
                mode      <= ramp_next == 4'd10 ? MODE_ZERO : MODE_RAMP;
                ramp_step <= ramp_next;
            end
        end
    end

    // RAMP VALUE
    // Sample k of the ramp is rshr(last * 3277 * (10 - k), 15), built from
    // shifts and adds five beats ahead of its word. The channel and the
    // weight are registered one beat early to keep the beat decode off the
    // adder paths.
    reg [15:0] last_sent [0:15];
    reg [3:0]  prep_channel;           // channel of the word holding beat + 6
    reg [3:0]  weight_now;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] prep_beat_next = beat >= 7'd93 ? beat - 7'd93 : beat + 7'd7;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            prep_channel <= 4'd1;
            weight_now   <= 4'd0;
        end else begin
            prep_channel <= prep_beat_next[4:1] - 4'd2;
            weight_now   <= beat == 7'd99 || beat <= LOAD_BEAT ? ramp_weight : frame_weight;
        end
    end

    reg signed [15:0] ramp_last;
    reg signed [27:0] part_a, part_b, part_c;
    reg signed [27:0] ramp_product;
    reg signed [31:0] weighted_0, weighted_1;

    wire signed [31:0] weighted = weighted_0 + weighted_1 + 32'sd16384;
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [31:0] ramp_value;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [31:0] ramp_wide  = {{4{ramp_product[27]}}, ramp_product};

    always @(posedge clk) begin
        ramp_last    <= last_sent[prep_channel];
        part_a       <= ({{12{ramp_last[15]}}, ramp_last} <<< 11) + ({{12{ramp_last[15]}}, ramp_last} <<< 10);
        part_b       <= ({{12{ramp_last[15]}}, ramp_last} <<< 7) + ({{12{ramp_last[15]}}, ramp_last} <<< 6);
        part_c       <= ({{12{ramp_last[15]}}, ramp_last} <<< 3) + ({{12{ramp_last[15]}}, ramp_last} <<< 2)
                      + {{12{ramp_last[15]}}, ramp_last};
        ramp_product <= part_a + part_b + part_c;
        weighted_0   <= (weight_now[0] ? ramp_wide : 32'sd0) + (weight_now[1] ? ramp_wide <<< 1 : 32'sd0);
        ramp_value   <= weighted >>> 15;
        weighted_1   <= (weight_now[2] ? ramp_wide <<< 2 : 32'sd0) + (weight_now[3] ? ramp_wide <<< 3 : 32'sd0);
    end

    // WORD SELECT
    // The word loaded at odd beat b is decoded at beat b - 2 and its staged
    // sample is picked at beat b - 1. Only the pick for beat 3 meets a FIFO
    // read, and a read at beat 2 that leaves a set ready writes channel 15,
    // so a live pick always sees its final value.
    reg [3:0]  pick_channel;
    reg        pick_sync, pick_sequence, pick_sample, pick_crc;
    reg [15:0] stage_pick;
    reg        frame_first;            // beat 0
    reg        crc_beat;               // even beat up to 34

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] pick_beat_next = beat >= 7'd97 ? beat - 7'd97 : beat + 7'd3;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] pick_word_next = pick_beat_next[6:1];   // word loaded at the next odd beat

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pick_channel  <= 4'd15;
            pick_sync     <= 1'b0;
            pick_sequence <= 1'b1;
            pick_sample   <= 1'b0;
            pick_crc      <= 1'b0;
            frame_first   <= 1'b1;
            crc_beat      <= 1'b1;
        end else begin
            pick_channel  <= pick_word_next[3:0] - 4'd2;
            pick_sync     <= pick_word_next == 6'd0;
            pick_sequence <= pick_word_next == 6'd1;
            pick_sample   <= pick_word_next >= 6'd2 && pick_word_next <= 6'd17;
            pick_crc      <= pick_word_next == 6'd18;
            frame_first   <= beat == 7'd99;
            crc_beat      <= beat[0] && (beat <= 7'd33 || beat == 7'd99);
        end
    end

    always @(posedge clk)
        stage_pick <= stage[pick_channel];

    reg  [15:0] crc;
    reg  [15:0] word_out;
    reg  [15:0] word_next;
    wire [15:0] crc_next;

    always @(*) begin
        if (pick_sync)
            word_next = SYNC;
        else if (pick_sequence)
            word_next = sequence_number;
        else if (pick_sample)
            word_next = live_now ? stage_pick : ramp_value[15:0];
        else if (pick_crc)
            word_next = crc;
        else
            word_next = IDLE;
    end

    // The CRC takes each word from word_out in the first beat it is sent.
    link_crc16 frame_crc (
        .crc_in  (frame_first ? 16'hFFFF : crc),
        .data    (word_out),
        .crc_out (crc_next)
    );

    // The ramp starts only from a live frame, which has written every
    // channel's last sample, so these registers have no reset.
    always @(posedge clk)
        if (beat[0] && pick_sample && live_now)
            last_sent[pick_channel] <= stage_pick;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_out <= IDLE;
            crc      <= 16'hFFFF;
            lane0    <= 4'd0;
            lane1    <= 4'd0;
        end else begin
            if (beat[0])
                word_out <= word_next;
            if (crc_beat) crc <= crc_next;
            lane0 <= beat[0] ? word_out[11:8] : word_out[15:12];
            lane1 <= beat[0] ? word_out[3:0]  : word_out[7:4];
        end
    end

endmodule
