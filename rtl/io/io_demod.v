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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] reg_rdata,
    output reg         reg_ack
);

    localparam [10:0] CLOSE_BASE  = 11'd1013;   // window of channel k closes at 1013 + k
    localparam [10:0] OUTPUT_BASE = 11'd1018;   // channel k read out at 1018 + k, written 5 later

    // REGISTERS
    // GAIN_k and COUNT_k sit in LUT RAM, which the reset cannot clear, so
    // each word has a written flag that the reset clears and without which
    // the word reads as zero.
    reg        enable;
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
                        end
                    end
                    8'h01: reg_rdata <= {27'd0, count_host};
                    8'h02: reg_rdata <= {{14{gain_host[17]}}, gain_host};
                    default: ;
                endcase
            end
        end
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
        .step_number  (step_number),
        .step_cycle   (step_cycle),
        .phase_step   (phase_step),
        .phase_sample (phase_sample),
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
    // drops the samples in flight and the one read in it, so that no window
    // keeps samples of an earlier run.
    reg [31:0] last_number;
    reg [10:0] last_cycle;

    wire step_jump = !((step_number == last_number && step_cycle == last_cycle + 11'd1) ||
                       (step_number == last_number + 32'd1 && step_cycle == 11'd0));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            last_number <= 32'd0;
            last_cycle  <= 11'd0;
        end else begin
            last_number <= step_number;
            last_cycle  <= step_cycle;
        end
    end

    // SAMPLE INTAKE
    assign sample_read = !sample_empty && cycle_valid;

    wire [3:0]  take_channel = sample_data[19:16];
    wire        take_next    = step_cycle >= CLOSE_BASE + {7'd0, take_channel};
    wire        take_bank    = step_number[0] ^ take_next;

    reg               valid_1, valid_2, valid_3, valid_4, valid_5;
    reg [4:0]         slot_1, slot_2, slot_3, slot_4, slot_5;   // {bank, channel}
    reg signed [15:0] current_1, current_2, current_3, current_4;
    reg signed [33:0] product_re, product_im;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_1 <= 1'b0; valid_2 <= 1'b0; valid_3 <= 1'b0;
            valid_4 <= 1'b0; valid_5 <= 1'b0;
        end else begin
            valid_1 <= sample_read && !step_jump;
            valid_2 <= valid_1 && !step_jump;
            valid_3 <= valid_2 && !step_jump;
            valid_4 <= valid_3 && !step_jump;
            valid_5 <= valid_4 && !step_jump;
        end
    end

    always @(posedge clk) begin
        slot_1    <= {take_bank, take_channel};
        current_1 <= sample_data[15:0];
        slot_2    <= slot_1;
        current_2 <= current_1;
        slot_3    <= slot_2;
        current_3 <= current_2;
        slot_4    <= slot_3;
        current_4 <= current_3;
        slot_5     <= slot_4;
        product_re <= current_4 * cosine;
        product_im <= -(current_4 * sine);
    end

    // WINDOW SUMS
    // Samples of one channel are 16 reads apart, so the read-modify-write
    // below never meets its own write in flight. The counts sit in LUT RAM
    // without a reset, because a window is read only while its fresh flag is
    // clear, and only a count write clears it.
    reg [79:0] sums   [0:31];          // {re, im}, 40 bits each
    (* ram_style = "distributed" *)
    reg [4:0]  counts [0:31];
    reg [31:0] fresh;

    wire        output_phase   = step_cycle >= OUTPUT_BASE && step_cycle < OUTPUT_BASE + 11'd16;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] output_offset  = step_cycle - OUTPUT_BASE;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  output_slot    = {step_number[0], output_offset[3:0]};

    wire [79:0] sum_old    = sums[slot_5];
    wire        sum_fresh  = fresh[slot_5];
    wire [39:0] add_re     = sum_fresh ? 40'd0 : sum_old[79:40];
    wire [39:0] add_im     = sum_fresh ? 40'd0 : sum_old[39:0];
    wire [4:0]  count_old  = counts[slot_5];
    wire        sum_full   = !sum_fresh && count_old == 5'd31;

    always @(posedge clk) begin
        if (valid_5 && !sum_full) begin
            sums[slot_5]   <= {add_re + {{6{product_re[33]}}, product_re},
                               add_im + {{6{product_im[33]}}, product_im}};
            counts[slot_5] <= sum_fresh ? 5'd1 : count_old + 5'd1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh         <= 32'hffffffff;
            overflow_seen <= 1'b0;
        end else begin
            if (valid_5) begin
                if (sum_full)
                    overflow_seen <= 1'b1;
                else
                    fresh[slot_5] <= 1'b0;
            end
            if (output_phase)
                fresh[output_slot] <= 1'b1;
            if (step_jump)
                fresh <= 32'hffffffff;
            if (status_clear && reg_wdata[1]) overflow_seen <= 1'b0;
        end
    end

    // SCALE AND WRITE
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

    reg               out_valid_1, out_valid_2, out_valid_3, out_valid_4;
    reg [3:0]         out_channel_1, out_channel_2, out_channel_3, out_channel_4;
    reg               out_zero_1, out_zero_2, out_zero_3, out_zero_4;
    reg signed [17:0] unit_re, unit_im, recip;
    reg signed [35:0] mean_re, mean_im;
    reg signed [17:0] level_re, level_im, gain_3;
    reg signed [35:0] scaled_re, scaled_im;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] mean_re_bits = mean_re;
    wire [35:0] mean_im_bits = mean_im;
    /* verilator lint_on UNUSEDSIGNAL */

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

    always @(posedge clk) begin
        out_channel_1 <= output_offset[3:0];
        out_zero_1    <= !enable || close_count < 5'd16;
        unit_re       <= round_sat18(close_re, 20);
        unit_im       <= round_sat18(close_im, 20);
        recip         <= reciprocal(close_count);

        out_channel_2 <= out_channel_1;
        out_zero_2    <= out_zero_1;
        mean_re       <= unit_re * recip;
        mean_im       <= unit_im * recip;

        out_channel_3 <= out_channel_2;
        out_zero_3    <= out_zero_2;
        level_re      <= round_sat18({{4{mean_re_bits[35]}}, mean_re_bits}, 16);
        level_im      <= round_sat18({{4{mean_im_bits[35]}}, mean_im_bits}, 16);
        gain_3        <= gain_written[out_channel_2] ? gain[out_channel_2] : 18'd0;

        out_channel_4 <= out_channel_3;
        out_zero_4    <= out_zero_3;
        scaled_re     <= level_re * gain_3;
        scaled_im     <= level_im * gain_3;
    end

    always @(posedge clk)
        if (output_phase)
            last_count[output_offset[3:0]] <= close_count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid_1 <= 1'b0; out_valid_2 <= 1'b0;
            out_valid_3 <= 1'b0; out_valid_4 <= 1'b0;
            dut_we        <= 1'b0;
            dut_channel   <= 4'd0;
            dut_current   <= 64'd0;
            short_seen    <= 1'b0;
            count_written <= 16'd0;
        end else begin
            out_valid_1 <= output_phase;
            out_valid_2 <= out_valid_1;
            out_valid_3 <= out_valid_2;
            out_valid_4 <= out_valid_3;
            dut_we      <= out_valid_4;
            if (out_valid_4) begin
                dut_channel <= out_channel_4;
                dut_current <= out_zero_4 ? 64'd0
                             : {round_sat32(scaled_re), round_sat32(scaled_im)};
            end
            if (output_phase) begin
                count_written[output_offset[3:0]] <= 1'b1;
                if (close_count < 5'd16) short_seen <= 1'b1;
            end
            if (status_clear && reg_wdata[0]) short_seen <= 1'b0;
        end
    end

endmodule
