// Shift-frequency phase of the current solver cycle, two cycles late.
module io_phase (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] step_number,
    input  wire [10:0] step_cycle,
    input  wire [31:0] phase_step,
    input  wire [31:0] phase_sample,
    output reg  [31:0] phase,
    output reg         phase_valid,
    output wire        cycle_valid      // phase of this cycle will be valid
);

    // STEP PHASE TRACKING
    reg [31:0] held_number;
    reg [31:0] held_theta;
    reg [31:0] held_step;
    reg        held_ok;

    reg        busy;
    reg [5:0]  mul_count;
    reg [31:0] mul_number;
    reg [31:0] mul_addend;
    reg [31:0] mul_sum;

    wire same_step = held_ok && !busy && phase_step == held_step;
    wire stay      = same_step && step_number == held_number;
    wire advance   = same_step && step_number == held_number + 32'd1;

    assign cycle_valid = stay || advance;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] cycle_scaled = step_cycle * 10'd874;   // floor(cycle / 75) in bits 20:16
    /* verilator lint_on UNUSEDSIGNAL */

    reg [31:0] theta_now;
    reg [5:0]  sample_now;
    reg        valid_now;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held_ok   <= 1'b0;
            busy      <= 1'b0;
            mul_count <= 6'd0;
            valid_now <= 1'b0;
        end else begin
            // Serial multiply after a jump of the step number or a new
            // PHASE_STEP, one bit a cycle.
            if (busy) begin
                mul_count <= mul_count + 6'd1;
                if (mul_count == 6'd32) begin
                    busy    <= 1'b0;
                    held_ok <= 1'b1;
                end
            end else if (!stay && !advance) begin
                busy      <= 1'b1;
                held_ok   <= 1'b0;
                mul_count <= 6'd0;
            end

            valid_now <= stay || advance;
        end
    end

    // PHASE DATA
    // The held phase is loaded by the multiply before held_ok is set, and the
    // phase is used only in the cycles that cycle_valid announces, so the
    // data registers have no reset.
    always @(posedge clk) begin
        if (advance) begin
            held_number <= step_number;
            held_theta  <= held_theta + phase_step;
        end

        if (busy) begin
            if (mul_number[0]) mul_sum <= mul_sum + mul_addend;
            mul_number <= mul_number >> 1;
            mul_addend <= mul_addend << 1;
            if (mul_count == 6'd32)
                held_theta <= mul_sum;
        end else if (!stay && !advance) begin
            held_number <= step_number;
            held_step   <= phase_step;
            mul_number  <= step_number;
            mul_addend  <= phase_step;
            mul_sum     <= 32'd0;
        end

        theta_now  <= advance ? held_theta + phase_step : held_theta;
        sample_now <= {1'b0, cycle_scaled[20:16]};
    end

    // SAMPLE OFFSET
    always @(posedge clk)
        phase <= theta_now + {26'd0, sample_now} * phase_sample;

    always @(posedge clk or posedge rst)
        if (rst)
            phase_valid <= 1'b0;
        else
            phase_valid <= valid_now;

endmodule
