// Input demodulator turning 16 card currents into device-under-test injections.
module io_demod #(
    parameter [3:0] BLOCK = 4'hA
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] step_number,
    input  wire [10:0] step_cycle,
    input  wire [31:0] phase_step,
    input  wire [31:0] phase_sample,

    input  wire        sample_empty,
    input  wire [19:0] sample_data,    // {channel, current}
    output wire        sample_read,

    output reg         dut_we,
    output reg  [3:0]  dut_channel,
    output reg  [63:0] dut_current,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack
);

    localparam [10:0] CLOSE_BASE  = 11'd1013;   // window of channel k closes at 1013 + k
    localparam [10:0] OUTPUT_BASE = 11'd1017;   // channel k addressed at 1018 + k of the scheduler, written 12 later
    localparam [17:0] QUADRATURE  = 18'd75675;  // round(2^17 / sqrt(3))

    // REGISTERS
    // GAIN_k and COUNT_k sit in LUT RAM, which the reset cannot clear, so
    // each word has a written flag that the reset clears and without which
    // the word reads as zero.
    reg        enable;
    reg [31:0] sets;                   // phase of channel k in its set, bits 2k+1:2k
    reg        short_seen;
    reg        overflow_seen;
    (* ram_style = "distributed" *)
    reg [17:0] gain       [0:15];
    (* ram_style = "distributed" *)
    reg [4:0]  last_count [0:15];
    reg [15:0] gain_written;
    reg [15:0] count_written;

    wire       reg_hit      = reg_req && reg_addr[15:12] == BLOCK;
    wire [3:0] reg_channel  = reg_addr[3:0];
    wire       status_clear = reg_hit && reg_write && reg_addr[11:0] == 12'h001;
    wire       gain_write   = reg_hit && reg_write && reg_addr[11:4] == 8'h02;

    wire [17:0] gain_host  = gain_written[reg_channel] ? gain[reg_channel] : 18'd0;
    wire [4:0]  count_host = count_written[reg_channel] ? last_count[reg_channel] : 5'd0;

    always @(posedge clk)
        if (gain_write)
            gain[reg_channel] <= reg_wdata[17:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            enable       <= 1'b0;
            sets         <= 32'd0;
            reg_ack      <= 1'b0;
            reg_rdata    <= 32'd0;
            gain_written <= 16'd0;
        end else begin
            reg_ack   <= reg_hit;
            reg_rdata <= 32'd0;
            if (gain_write)
                gain_written[reg_channel] <= 1'b1;
            if (reg_hit) begin
                case (reg_addr[11:4])
                    8'h00: begin
                        if (reg_addr[3:0] == 4'd0) begin
                            reg_rdata <= {31'd0, enable};
                            if (reg_write) enable <= reg_wdata[0];
                        end else if (reg_addr[3:0] == 4'd1) begin
                            reg_rdata <= {30'd0, overflow_seen, short_seen};
                        end else if (reg_addr[3:0] == 4'd2) begin
                            reg_rdata <= sets;
                            if (reg_write) sets <= reg_wdata;
                        end
                    end
                    8'h01: reg_rdata <= {27'd0, count_host};
                    8'h02: reg_rdata <= {{14{gain_host[17]}}, gain_host};
                    default: ;
                endcase
            end
        end
    end

    // SCHEDULER INPUTS
    // The scheduler's outputs are registered on entry, so the unit runs one
    // cycle behind the scheduler and no scheduler path reaches the input
    // link's FIFO. The read-out constants above count in the registered cycle.
    reg [31:0] step_number_in;
    reg [10:0] step_cycle_in;
    reg [31:0] phase_step_in;
    reg [31:0] phase_sample_in;

    always @(posedge clk) begin
        step_number_in  <= step_number;
        step_cycle_in   <= step_cycle;
        phase_step_in   <= phase_step;
        phase_sample_in <= phase_sample;
    end

    // PHASE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] phase;                 // table index is bits 31:20
    wire        phase_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        cycle_valid;

    io_phase phase_track (
        .clk          (clk),
        .rst          (rst),
        .step_number  (step_number_in),
        .step_cycle   (step_cycle_in),
        .phase_step   (phase_step_in),
        .phase_sample (phase_sample_in),
        .phase        (phase),
        .phase_valid  (phase_valid),
        .cycle_valid  (cycle_valid)
    );

    wire signed [17:0] cosine, sine;

    io_sine_rom sine_table (
        .clk     (clk),
        .phase_a (phase[31:20] + 12'd1024),
        .phase_b (phase[31:20]),
        .sine_a  (cosine),
        .sine_b  (sine)
    );

    // STEP CONTINUITY
    // A cycle that does not follow the one before (a scheduler stop or reset,
    // step 0 held before RUN, a jump of the step number) empties both banks and
    // drops its own sample and those in flight, so that no window keeps
    // samples of an earlier run.
    reg [31:0] last_number;
    reg [10:0] last_cycle;

    wire step_jump = !((step_number_in == last_number && step_cycle_in == last_cycle + 11'd1) ||
                       (step_number_in == last_number + 32'd1 && step_cycle_in == 11'd0));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            last_number <= 32'd0;
            last_cycle  <= 11'd0;
        end else begin
            last_number <= step_number_in;
            last_cycle  <= step_cycle_in;
        end
    end

    // READ DECISION
    // The FIFO read of a cycle is decided in the cycle before, from that
    // cycle's phase and step, and only the FIFO's own empty flag joins it.
    // A word read in scheduler cycle c is therefore the sample of cycle c - 2.
    reg        read_enable;
    reg        take_jump;
    reg        take_bank;
    reg [15:0] take_closed;            // window of channel k closed, from 1013 + k

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_enable <= 1'b0;
            take_jump   <= 1'b1;
        end else begin
            read_enable <= cycle_valid;
            take_jump   <= step_jump;
        end
    end

    always @(posedge clk)
        take_bank <= step_number_in[0];

    genvar close_channel;
    generate
        for (close_channel = 0; close_channel < 16; close_channel = close_channel + 1) begin : close
            localparam [10:0] CLOSE = CLOSE_BASE + close_channel;

            always @(posedge clk)
                take_closed[close_channel] <= step_cycle_in >= CLOSE;
        end
    endgenerate

    // SAMPLE INTAKE
    assign sample_read = read_enable && !sample_empty;

    wire [3:0] take_channel = sample_data[19:16];

    reg               valid_1, valid_2, valid_3, valid_4;
    reg [4:0]         slot_1, slot_2, slot_3, slot_4;   // {bank, channel}
    reg signed [15:0] current_1, current_2, current_3;
    reg signed [33:0] product_re, product_im;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_1 <= 1'b0; valid_2 <= 1'b0; valid_3 <= 1'b0; valid_4 <= 1'b0;
        end else begin
            valid_1 <= sample_read && !take_jump;
            valid_2 <= valid_1 && !take_jump;
            valid_3 <= valid_2 && !take_jump;
            valid_4 <= valid_3 && !take_jump;
        end
    end

    always @(posedge clk) begin
        slot_1     <= {take_bank ^ take_closed[take_channel], take_channel};
        current_1  <= sample_data[15:0];
        slot_2     <= slot_1;
        current_2  <= current_1;
        slot_3     <= slot_2;
        current_3  <= current_2;
        slot_4     <= slot_3;
        product_re <= current_3 * cosine;
        product_im <= -(current_3 * sine);
    end

    // WINDOW SUMS
    // The slot's sum, count and fresh flag are read in stage 3 and written
    // back in stage 4. Samples of one channel are 16 reads apart, so the
    // write in stage 4 is never to the slot that stage 3 reads in the same
    // cycle. The counts sit in LUT RAM without a reset, because a window is
    // read only while its fresh flag is clear, and only a count write clears it.
    reg [79:0] sums   [0:31];          // {re, im}, 40 bits each
    (* ram_style = "distributed" *)
    reg [4:0]  counts [0:31];
    reg [31:0] fresh;

    reg [79:0] sum_4;
    reg [4:0]  count_4;
    reg        fresh_4;

    always @(posedge clk) begin
        sum_4   <= sums[slot_3];
        count_4 <= counts[slot_3];
        fresh_4 <= fresh[slot_3];
    end

    wire        read_phase   = step_cycle_in >= OUTPUT_BASE && step_cycle_in < OUTPUT_BASE + 11'd16;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] read_offset  = step_cycle_in - OUTPUT_BASE;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [39:0] add_re     = fresh_4 ? 40'd0 : sum_4[79:40];
    wire [39:0] add_im     = fresh_4 ? 40'd0 : sum_4[39:0];
    wire        sum_full   = !fresh_4 && count_4 == 5'd31;

    always @(posedge clk) begin
        if (valid_4 && !sum_full) begin
            sums[slot_4]   <= {add_re + {{6{product_re[33]}}, product_re},
                               add_im + {{6{product_im[33]}}, product_im}};
            counts[slot_4] <= fresh_4 ? 5'd1 : count_4 + 5'd1;
        end
    end

    // The readout address is registered, so channel k is read in scheduler
    // cycle 1019 + k and its fresh flag set at the end of that cycle. The
    // last sample of its window, that of cycle 1012 + k, is written at the
    // end of cycle 1018 + k.
    reg        output_phase;
    reg [3:0]  output_channel;
    reg [4:0]  output_slot;

    always @(posedge clk or posedge rst) begin
        if (rst)
            output_phase <= 1'b0;
        else
            output_phase <= read_phase;
    end

    always @(posedge clk) begin
        output_channel <= read_offset[3:0];
        output_slot    <= {step_number_in[0], read_offset[3:0]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh         <= 32'hffffffff;
            overflow_seen <= 1'b0;
        end else begin
            if (valid_4) begin
                if (sum_full)
                    overflow_seen <= 1'b1;
                else
                    fresh[slot_4] <= 1'b0;
            end
            if (output_phase)
                fresh[output_slot] <= 1'b1;
            if (take_jump)
                fresh <= 32'hffffffff;
            if (status_clear && reg_wdata[1]) overflow_seen <= 1'b0;
        end
    end

    // LEVELS
    wire [79:0]  close_sum   = sums[output_slot];
    wire         close_fresh = fresh[output_slot];
    wire [4:0]   close_count = close_fresh ? 5'd0 : counts[output_slot];
    wire [39:0]  close_re    = close_sum[79:40];
    wire [39:0]  close_im    = close_sum[39:0];

    function [17:0] round_sat18;
        input [39:0] value;
        input integer shift;
        reg signed [40:0] rounded;
        begin
            rounded = ($signed({value[39], value}) + (41'sd1 <<< (shift - 1))) >>> shift;
            if (rounded > 41'sd131071)
                round_sat18 = 18'h1ffff;
            else if (rounded < -41'sd131072)
                round_sat18 = 18'h20000;
            else
                round_sat18 = rounded[17:0];
        end
    endfunction

    function [17:0] reciprocal;
        input [4:0] count;
        begin
            case (count)
                5'd16: reciprocal = 18'd65536;
                5'd17: reciprocal = 18'd61681;
                5'd18: reciprocal = 18'd58254;
                5'd19: reciprocal = 18'd55188;
                5'd20: reciprocal = 18'd52429;
                5'd21: reciprocal = 18'd49932;
                5'd22: reciprocal = 18'd47663;
                5'd23: reciprocal = 18'd45590;
                5'd24: reciprocal = 18'd43691;
                5'd25: reciprocal = 18'd41943;
                5'd26: reciprocal = 18'd40330;
                5'd27: reciprocal = 18'd38836;
                5'd28: reciprocal = 18'd37449;
                5'd29: reciprocal = 18'd36158;
                5'd30: reciprocal = 18'd34953;
                5'd31: reciprocal = 18'd33825;
                default: reciprocal = 18'd0;
            endcase
        end
    endfunction

    // The sums are registered as they leave the LUT RAM and rounded in the
    // next stage, because the read and the 40-bit rounding do not fit one
    // cycle. A short window has a reciprocal of zero, so its level is zero in
    // its set as well.
    reg [3:0]         channel_a, channel_b, channel_c, channel_d;
    reg               zero_a, zero_b, zero_c, zero_d;
    reg [39:0]        raw_re, raw_im;
    reg [4:0]         count_a;
    reg signed [17:0] unit_re, unit_im, recip;
    reg signed [35:0] mean_re, mean_im;
    reg signed [17:0] level_re, level_im;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] mean_re_bits = mean_re;
    wire [35:0] mean_im_bits = mean_im;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        channel_a <= output_channel;
        zero_a    <= !enable || close_count < 5'd16;
        raw_re    <= close_re;
        raw_im    <= close_im;
        count_a   <= close_count;

        channel_b <= channel_a;
        zero_b    <= zero_a;
        unit_re   <= round_sat18(raw_re, 20);
        unit_im   <= round_sat18(raw_im, 20);
        recip     <= reciprocal(count_a);

        channel_c <= channel_b;
        zero_c    <= zero_b;
        mean_re   <= unit_re * recip;
        mean_im   <= unit_im * recip;

        channel_d <= channel_c;
        zero_d    <= zero_c;
        level_re  <= round_sat18({{4{mean_re_bits[35]}}, mean_re_bits}, 16);
        level_im  <= round_sat18({{4{mean_im_bits[35]}}, mean_im_bits}, 16);
    end

    always @(posedge clk)
        if (output_phase)
            last_count[output_channel] <= close_count;

    // THREE-PHASE SETS
    // Channel k is combined two cycles after its level, when the levels of
    // channels k - 2 to k + 2 sit in level and its four delays.
    reg signed [17:0] level_1_re, level_2_re, level_3_re, level_4_re;
    reg signed [17:0] level_1_im, level_2_im, level_3_im, level_4_im;
    reg [3:0]         channel_e, channel_f;
    reg               zero_e, zero_f;

    always @(posedge clk) begin
        level_1_re <= level_re;   level_1_im <= level_im;
        level_2_re <= level_1_re; level_2_im <= level_1_im;
        level_3_re <= level_2_re; level_3_im <= level_2_im;
        level_4_re <= level_3_re; level_4_im <= level_3_im;
        channel_e <= channel_d; channel_f <= channel_e;
        zero_e    <= zero_d;    zero_f    <= zero_e;
    end

    wire [1:0] set_phase = sets[{channel_f, 1'b0} +: 2];
    wire       first_1   = channel_f == 4'd0;
    wire       first_2   = channel_f <= 4'd1;
    wire       last_1    = channel_f == 4'd15;
    wire       last_2    = channel_f >= 4'd14;

    reg signed [17:0] plus_re, plus_im, minus_re, minus_im;

    always @(*) begin
        plus_re = 18'sd0; plus_im = 18'sd0; minus_re = 18'sd0; minus_im = 18'sd0;
        case (set_phase)
            2'd1: begin
                if (!last_1) begin plus_re = level_1_re; plus_im = level_1_im; end
                if (!last_2) begin minus_re = level_re; minus_im = level_im; end
            end
            2'd2: begin
                if (!last_1) begin plus_re = level_1_re; plus_im = level_1_im; end
                if (!first_1) begin minus_re = level_3_re; minus_im = level_3_im; end
            end
            2'd3: begin
                if (!first_2) begin plus_re = level_4_re; plus_im = level_4_im; end
                if (!first_1) begin minus_re = level_3_re; minus_im = level_3_im; end
            end
            default: ;
        endcase
    end

    // The halved difference is floored, so it fits 18 bits for any levels.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0] full_re = {plus_re[17], plus_re} - {minus_re[17], minus_re};
    wire signed [18:0] full_im = {plus_im[17], plus_im} - {minus_im[17], minus_im};
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [17:0] half_re, half_im, level_g_re, level_g_im, level_h_re, level_h_im;
    reg signed [35:0] quad_re, quad_im;
    reg [3:0]         channel_g, channel_h;
    reg               zero_g, zero_h;

    always @(posedge clk) begin
        half_re    <= full_re[18:1];
        half_im    <= full_im[18:1];
        level_g_re <= level_2_re;
        level_g_im <= level_2_im;
        channel_g  <= channel_f;
        zero_g     <= zero_f;

        quad_re    <= half_re * $signed(QUADRATURE);
        quad_im    <= half_im * $signed(QUADRATURE);
        level_h_re <= level_g_re;
        level_h_im <= level_g_im;
        channel_h  <= channel_g;
        zero_h     <= zero_g;
    end

    function [17:0] add_sat18;
        input signed [17:0] level;
        input signed [35:0] product;
        input               negate;
        /* verilator lint_off UNUSEDSIGNAL */
        reg signed [35:0]   shifted;
        /* verilator lint_on UNUSEDSIGNAL */
        reg signed [19:0]   term, total;
        begin
            shifted = (product + 36'sd32768) >>> 16;
            term    = shifted[19:0];
            total   = negate ? {{2{level[17]}}, level} - term : {{2{level[17]}}, level} + term;
            if (total > 20'sd131071)
                add_sat18 = 18'h1ffff;
            else if (total < -20'sd131072)
                add_sat18 = 18'h20000;
            else
                add_sat18 = total[17:0];
        end
    endfunction

    // SCALE AND WRITE
    reg               out_valid_a, out_valid_b, out_valid_c, out_valid_d, out_valid_e, out_valid_f;
    reg               out_valid_g, out_valid_h, out_valid_i, out_valid_j;
    reg signed [17:0] envelope_re, envelope_im, gain_i;
    reg [3:0]         channel_i, channel_j;
    reg               zero_i, zero_j;
    reg signed [35:0] scaled_re, scaled_im;

    always @(posedge clk) begin
        envelope_re <= add_sat18(level_h_re, quad_im, 1'b1);
        envelope_im <= add_sat18(level_h_im, quad_re, 1'b0);
        gain_i      <= gain_written[channel_h] ? gain[channel_h] : 18'd0;
        channel_i   <= channel_h;
        zero_i      <= zero_h;

        scaled_re <= envelope_re * gain_i;
        scaled_im <= envelope_im * gain_i;
        channel_j <= channel_i;
        zero_j    <= zero_i;
    end

    function [31:0] round_sat32;
        input signed [35:0] value;
        reg signed [35:0] rounded;
        begin
            rounded = (value + 36'sd8) >>> 4;
            if (rounded > 36'sd2147483647)
                round_sat32 = 32'h7fffffff;
            else if (rounded < -36'sd2147483648)
                round_sat32 = 32'h80000000;
            else
                round_sat32 = rounded[31:0];
        end
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid_a <= 1'b0; out_valid_b <= 1'b0; out_valid_c <= 1'b0; out_valid_d <= 1'b0;
            out_valid_e <= 1'b0; out_valid_f <= 1'b0; out_valid_g <= 1'b0;
            out_valid_h <= 1'b0; out_valid_i <= 1'b0; out_valid_j <= 1'b0;
            dut_we        <= 1'b0;
            dut_channel   <= 4'd0;
            dut_current   <= 64'd0;
            short_seen    <= 1'b0;
            count_written <= 16'd0;
        end else begin
            out_valid_a <= output_phase;
            out_valid_b <= out_valid_a;
            out_valid_c <= out_valid_b;
            out_valid_d <= out_valid_c;
            out_valid_e <= out_valid_d;
            out_valid_f <= out_valid_e;
            out_valid_g <= out_valid_f;
            out_valid_h <= out_valid_g;
            out_valid_i <= out_valid_h;
            out_valid_j <= out_valid_i;
            dut_we      <= out_valid_j;
            if (out_valid_j) begin
                dut_channel <= channel_j;
                dut_current <= zero_j ? 64'd0 : {round_sat32(scaled_re), round_sat32(scaled_im)};
            end
            if (output_phase) begin
                count_written[output_channel] <= 1'b1;
                if (close_count < 5'd16) short_seen <= 1'b1;
            end
            if (status_clear && reg_wdata[0]) short_seen <= 1'b0;
        end
    end

endmodule
