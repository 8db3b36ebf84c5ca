// Step scheduler with the PPS discipline of the step length.
module solver_sched #(
    parameter LANES  = 12,
    parameter NODES  = 120,
    parameter PERIOD = 75000000,  // nominal PPS period in cycles
    parameter WINDOW = 7500       // accepted period error in cycles
) (
    input             clk,
    input             rst,

    input             pps_sync,       // already synchronized
    input      [3:0]  engine_done,
    input             wait_next,      // the next tick starts a wait for the initial state

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    output            run,
    output reg [31:0] phase_step,
    output reg [31:0] phase_sample,
    output reg        step_tick,
    output            tick_next,      // step_tick in the next cycle
    output reg [10:0] step_cycle,
    output reg [31:0] step_number,
    output reg [31:0] step_phase,
    output reg        step_wait,      // the present step waits for the initial state
    output reg        sample_strobe,
    output reg [4:0]  sample_index,
    output reg        overrun
);

    localparam NOMINAL = 1875;
    localparam STEPS_PER_SECOND = PERIOD / NOMINAL;

    // CONTROL REGISTERS
    reg        run_bit;
    reg        pps_enable;
    reg [31:0] overruns;
    reg [31:0] pps_period;
    reg signed [31:0] freq_trim;
    reg signed [31:0] phase_measured;
    reg        tracking;
    reg        holdover;
    reg        running;

    wire block_hit = reg_req && reg_addr[15:12] == 4'h0 && reg_addr[11:4] != 8'h01;
    always @(posedge clk) begin
        if (rst) begin
            run_bit    <= 1'b0;
            pps_enable <= 1'b0;
            phase_step   <= 32'd6442451;
            phase_sample <= 32'd257698;
            reg_ack    <= 1'b0;
            reg_rdata  <= 32'd0;
        end else begin
            reg_ack   <= block_hit;
            reg_rdata <= 32'd0;
            if (block_hit && reg_write && reg_addr[11:0] == 12'h002) begin
                run_bit    <= reg_wdata[0];
                pps_enable <= reg_wdata[1];
            end
            if (block_hit && reg_write && reg_addr[11:0] == 12'h008)
                phase_step <= reg_wdata;
            if (block_hit && reg_write && reg_addr[11:0] == 12'h00A)
                phase_sample <= reg_wdata;
            if (block_hit && !reg_write)
                case (reg_addr[11:0])
                    12'h000: reg_rdata <= 32'h4D525453;
                    12'h001: reg_rdata <= {16'd0, NODES[7:0], LANES[7:0]};
                    12'h002: reg_rdata <= {30'd0, pps_enable, run_bit};
                    12'h003: reg_rdata <= {28'd0, step_wait, holdover, tracking, running};
                    12'h004: reg_rdata <= step_number;
                    12'h005: reg_rdata <= pps_period;
                    12'h006: reg_rdata <= freq_trim;
                    12'h007: reg_rdata <= phase_measured;
                    12'h008: reg_rdata <= phase_step;
                    12'h009: reg_rdata <= overruns;
                    12'h00A: reg_rdata <= phase_sample;
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

    assign run = run_bit;

    // PPS EDGES
    reg        pps_last;
    reg [31:0] period_count;
    reg signed [11:0] phase_pending;
    wire       pps_edge = pps_sync && !pps_last;
    wire       in_window = period_count >= PERIOD - WINDOW && period_count <= PERIOD + WINDOW;
    wire       accept = pps_enable && pps_edge && (!tracking || in_window);
    reg [10:0] step_length;
    wire signed [11:0] edge_phase = (step_cycle <= 11'd937) ? $signed({1'b0, step_cycle})
                                  : $signed({1'b0, step_cycle}) - $signed({1'b0, step_length});
    always @(posedge clk) begin
        if (rst) begin
            pps_last       <= 1'b0;
            period_count   <= 32'd0;
            tracking       <= 1'b0;
            holdover       <= 1'b0;
            freq_trim      <= 32'sd0;
            pps_period     <= 32'd0;
            phase_measured <= 32'sd0;
        end else begin
            pps_last     <= pps_sync;
            period_count <= (accept || !tracking) ? 32'd1 : period_count + 32'd1;
            if (!pps_enable) begin
                tracking <= 1'b0;
            end else if (accept) begin
                tracking       <= 1'b1;
                holdover       <= 1'b0;
                phase_measured <= running ? {{20{edge_phase[11]}}, edge_phase} : 32'sd0;
                if (tracking) begin
                    pps_period <= period_count;
                    freq_trim  <= period_count - PERIOD;
                end
            end else if (tracking && period_count > PERIOD + WINDOW) begin
                tracking <= 1'b0;
                holdover <= 1'b1;
            end
        end
    end

    // STEP LENGTH
    // Each step is lengthened or shortened by one cycle for frequency and by
    // one for phase, which keeps it within 1,873 to 1,877 cycles.
    // The frequency sum and its test are registered, so a trim accepted in
    // the last three cycles before a tick is used from the next tick.
    reg signed [31:0] freq_acc;
    reg signed [31:0] freq_next;
    reg signed [1:0]  freq_adjust, phase_adjust;
    always @(posedge clk) begin
        freq_next <= freq_acc + freq_trim;
        if (freq_next >= STEPS_PER_SECOND)
            freq_adjust <= 2'sd1;
        else if (freq_next <= -STEPS_PER_SECOND)
            freq_adjust <= -2'sd1;
        else
            freq_adjust <= 2'sd0;
    end

    always @(*) begin
        if (phase_pending > 0)
            phase_adjust = 2'sd1;
        else if (phase_pending < 0)
            phase_adjust = -2'sd1;
        else
            phase_adjust = 2'sd0;
    end

    // A case counts its steps from the tick that flips its initial state in,
    // so every step of the wait before it, and that tick, are step 0.
    // The last cycle of a step is decoded a cycle ahead, because the tick
    // decision also leaves the block as tick_next.
    reg  last_cycle;
    wire start_step = run && (!running || last_cycle);
    wire count_on   = running && !step_wait && !wait_next;
    assign tick_next = !rst && start_step;
    always @(posedge clk) begin
        if (rst || !run) begin
            running       <= 1'b0;
            last_cycle    <= 1'b0;
            step_tick     <= 1'b0;
            step_cycle    <= 11'd0;
            step_number   <= 32'd0;
            step_phase    <= 32'd0;
            step_wait     <= 1'b0;
            step_length   <= NOMINAL;
            freq_acc      <= 32'sd0;
            phase_pending <= 12'sd0;
        end else begin
            step_tick  <= start_step;
            last_cycle <= !start_step && step_cycle == step_length - 11'd2;
            if (start_step) begin
                running     <= 1'b1;
                step_cycle  <= 11'd0;
                step_wait   <= wait_next;
                step_number <= count_on ? step_number + 32'd1 : 32'd0;
                step_phase  <= count_on ? step_phase + phase_step : 32'd0;
                if (pps_enable) begin
                    freq_acc    <= (freq_adjust == 2'sd1)  ? freq_next - STEPS_PER_SECOND :
                                   (freq_adjust == -2'sd1) ? freq_next + STEPS_PER_SECOND : freq_next;
                    step_length <= NOMINAL + {{9{freq_adjust[1]}}, freq_adjust}
                                           + {{9{phase_adjust[1]}}, phase_adjust};
                end else begin
                    freq_acc    <= 32'sd0;
                    step_length <= NOMINAL;
                end
            end else begin
                step_cycle <= step_cycle + 11'd1;
            end

            if (pps_enable && accept && running)
                phase_pending <= edge_phase;
            else if (!pps_enable || (tracking && period_count > PERIOD + WINDOW))
                phase_pending <= 12'sd0;
            else if (start_step)
                phase_pending <= phase_pending - {{10{phase_adjust[1]}}, phase_adjust};
        end
    end

    // SAMPLE STROBES
    reg [6:0] sample_count;
    always @(posedge clk) begin
        if (rst || !run) begin
            sample_strobe <= 1'b0;
            sample_index  <= 5'd0;
            sample_count  <= 7'd0;
        end else if (start_step) begin
            sample_strobe <= 1'b1;
            sample_index  <= 5'd0;
            sample_count  <= 7'd0;
        end else begin
            sample_count  <= (sample_count == 7'd74) ? 7'd0 : sample_count + 7'd1;
            sample_strobe <= sample_count == 7'd74 && sample_index != 5'd24;
            if (sample_count == 7'd74 && sample_index != 5'd24)
                sample_index <= sample_index + 5'd1;
        end
    end

    // OVERRUN
    // The engines are not armed while a case waits for its initial state, so
    // the tick that ends a step of the wait is never an overrun.
    always @(posedge clk) begin
        if (rst) begin
            overrun  <= 1'b0;
            overruns <= 32'd0;
        end else begin
            overrun <= run && running && start_step && !step_wait && engine_done != 4'hF;
            if (overrun)
                overruns <= overruns + 32'd1;
        end
    end

endmodule
