// Self-checking testbench of the solve, compensation and V bus against an integer reference.
`timescale 1ns / 1ps
module tb_solver_datapath;

    parameter LANES = 2;
    parameter NODES = 20;
    parameter STEP  = 400;
    parameter STEPS = 8;
    parameter SEED  = 16;
    parameter TAIL_STEPS = 265;     // steps of the tail test
    parameter TAIL_STEP  = 460;     // their length, 1873 for the real schedule

    localparam COLS = NODES + 6;
    localparam ROWS = 10 * LANES;
    localparam PHASE_STEP  = 32'd6442451;
    localparam FIRST_STEP  = 1000;
    localparam ZERO_CYCLE  = 10 * NODES + 120;
    localparam COMMIT      = (TAIL_STEP >= 1873) ? 1776 : TAIL_STEP - 60;
    localparam DECIDED     = COMMIT - 76;
    localparam CLEAR_STEP  = (TAIL_STEPS > 262) ? 262 : TAIL_STEPS - 2;
    localparam EARLY_ENDS  = (TAIL_STEPS > 20 && CLEAR_STEP >= 20) + (TAIL_STEPS > 41 && CLEAR_STEP >= 41);
    // Clamps that the tail plan reaches with the default case (2 lanes, 20 nodes)
    localparam CLAMPS      = {2'b00, TAIL_STEPS > 25, TAIL_STEPS > 3, 1'b0, TAIL_STEPS > 50} &
                             {6{LANES == 2 && NODES == 20}};

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    // STIMULUS SIGNALS
    reg         step_tick = 1'b0;
    reg         tick_next = 1'b0;
    reg  [10:0] step_cycle = 11'd0;
    reg  [11:0] phase_index = 12'd0;
    reg  [31:0] step_phase = 32'd0;
    reg  [31:0] phase_step = PHASE_STEP;
    reg  [11:0] pole_tails = 12'd0;
    reg  [5:0]  tail_start = 6'd0;
    reg         tail_clear = 1'b0;
    wire [5:0]  tail_running, tail_ended;
    reg         bank_flip = 1'b0;
    wire        pinj_rd;
    wire [6:0]  pinj_addr;
    reg  [63:0] pinj_data [0:3];
    reg         dut_we = 1'b0;
    reg  [3:0]  dut_channel = 4'd0;
    reg  [63:0] dut_current = 64'd0;
    reg         coef_we = 1'b0;
    reg  [3:0]  coef_lane = 4'd0;
    reg  [10:0] coef_addr = 11'd0;
    reg  [35:0] coef_data = 36'd0;
    reg         pm_we = 1'b0;
    reg  [10:0] pm_addr = 11'd0;
    reg  [35:0] pm_data = 36'd0;
    reg  [5:0]  arc_mask = 6'd0;
    reg  [5:0]  arc_set = 6'd0;     // the breaker logic takes the next set at each tick
    reg  [83:0] pole_nodes = 84'd0;
    reg  [5:0]  port_shift = 6'd0;
    wire        pole_valid;
    wire [5:0]  pole_negative, pole_zero;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        vbus_valid;
    wire [6:0]  vbus_node;
    wire [35:0] vbus_v0, vbus_v1;

    always @(posedge clk)
        if (step_tick)
            arc_set <= arc_mask;

    // Short steps move the tail table update to fit them.
    defparam dut.comp.COMMIT = COMMIT;
    solver_datapath #(.LANES(LANES), .NODES(NODES)) dut (
        .clk(clk), .rst(rst),
        .step_tick(step_tick), .tick_next(tick_next), .step_cycle(step_cycle),
        .phase_index(phase_index), .step_phase(step_phase), .phase_step(phase_step), .bank_flip(bank_flip),
        .pinj_rd(pinj_rd), .pinj_addr(pinj_addr),
        .pinj_data0(pinj_data[0]), .pinj_data1(pinj_data[1]),
        .pinj_data2(pinj_data[2]), .pinj_data3(pinj_data[3]),
        .dut_we(dut_we), .dut_channel(dut_channel), .dut_current(dut_current),
        .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr), .coef_data(coef_data),
        .pm_we(pm_we), .pm_addr(pm_addr), .pm_data(pm_data),
        .arc_mask(arc_mask), .arc_set(arc_set), .pole_nodes(pole_nodes), .port_shift(port_shift),
        .pole_valid(pole_valid), .pole_negative(pole_negative), .pole_zero(pole_zero),
        .pole_tails(pole_tails), .tail_start(tail_start), .tail_clear(tail_clear),
        .tail_running(tail_running), .tail_ended(tail_ended),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node), .vbus_v0(vbus_v0), .vbus_v1(vbus_v1)
    );

    // MODEL STATE
    reg signed [17:0] coef_re [0:1][0:ROWS*COLS-1];
    reg signed [17:0] coef_im [0:1][0:ROWS*COLS-1];
    // Port-matrix entries as the loader delivers them, Wh and Wl of each W
    reg signed [17:0] pm_high_re [0:1][0:671];
    reg signed [17:0] pm_high_im [0:1][0:671];
    reg [16:0] pm_low_re [0:1][0:671];
    reg [16:0] pm_low_im [0:1][0:671];
    integer    low_seed;
    integer    split_entries;   // entries used with Wh < 0 and bit 16 of Wl set
    reg signed [31:0] partial_re [0:3][0:127];
    reg signed [31:0] partial_im [0:3][0:127];
    reg signed [31:0] static_re [0:127];
    reg signed [31:0] static_im [0:127];
    reg signed [31:0] dut_re [0:15];
    reg signed [31:0] dut_im [0:15];
    reg [3:0] node_shift [0:127];
    reg [5:0] solve_shift;
    reg [6:0] pole_p [0:5];
    reg [6:0] pole_q [0:5];
    integer active_bank;
    integer errors;
    integer seed;

    reg signed [63:0] x_re [0:127];
    reg signed [63:0] x_im [0:127];
    reg signed [63:0] acc_re [0:ROWS-1];
    reg signed [63:0] acc_im [0:ROWS-1];
    reg signed [63:0] w_re [0:ROWS-1];
    reg signed [63:0] w_im [0:ROWS-1];
    reg signed [63:0] u_re [0:5];
    reg signed [63:0] u_im [0:5];
    reg signed [63:0] a_re [0:5];
    reg signed [63:0] a_im [0:5];
    reg signed [63:0] v_re [0:ROWS-1];
    reg signed [63:0] v_im [0:ROWS-1];
    reg [5:0] expect_negative, expect_zero;
    reg signed [71:0] pole_current [0:5];

    // Tails by position, as the contract defines them
    reg        tail_alive [0:5];
    integer    tail_birth [0:5];
    reg signed [63:0] tail_charge [0:5];     // Q_k
    reg signed [63:0] tail_real [0:5];       // I_k
    reg [6:0]  tail_node_p [0:5];
    reg [6:0]  tail_node_q [0:5];
    reg [1:0]  tail_flag [0:5];
    reg signed [63:0] tail_t_re [0:5];
    reg signed [63:0] tail_t_im [0:5];
    reg signed [63:0] tail_sum_re [0:127];
    reg signed [63:0] tail_sum_im [0:127];
    reg [5:0]  expect_running, expect_ended;
    integer    tails_cut, tail_saturated;
    integer    fading_tails, faded_tails;
    reg [5:0]  clamps_seen;     // I high, I low, Q high, Q low, T_re, T_im
    integer saturated, w_saturated, u_saturated, a_saturated, arcing_nonzero, wide_currents;

    // Shifts are formed in 72 bits, so a 64-bit sum never wraps in the
    // rounding add.
    function signed [71:0] rshr;
        input signed [71:0] value;
        input integer shift;
        begin
            if (shift == 0)
                rshr = value;
            else
                rshr = (value + (72'sd1 <<< (shift - 1))) >>> shift;
        end
    endfunction

    function signed [71:0] sat;
        input signed [71:0] value;
        input integer bits;
        reg signed [71:0] high, low;
        begin
            high = (72'sd1 <<< (bits - 1)) - 1;
            low  = -(72'sd1 <<< (bits - 1));
            sat = value > high ? high : (value < low ? low : value);
        end
    endfunction

    // W = Wh * 2^17 + Wl, Wl unsigned
    function signed [63:0] port_entry;
        input signed [17:0] high;
        input [16:0] low;
        begin
            port_entry = high * 64'sd131072 + $signed({1'b0, low});
        end
    endfunction

    function signed [71:0] wide;
        input signed [63:0] value;
        begin
            wide = value;
        end
    endfunction

    function signed [63:0] random_value;
        input integer bits;
        input integer scale;
        reg signed [63:0] raw;
        begin
            raw = $random(seed);
            raw = raw >>> (32 - bits);
            random_value = raw >>> ($unsigned($random(seed)) % (scale + 1));
        end
    endfunction

    // FINE ROTATION REFERENCE
    // Real to integer assignment rounds to the nearest integer.
    function signed [71:0] fine_entry;
        input integer index;
        real angle;
        reg signed [63:0] value;
        begin
            angle = 2.0 * 3.14159265358979323846 * (index + 0.5) / 4096.0;
            value = 8589934592.0 * $sin(angle);
            fine_entry = value;
        end
    endfunction

    function signed [71:0] fine_of;
        input [11:0] t;
        begin
            case (t[11:10])
                2'd0: fine_of = fine_entry(t[9:0]);
                2'd1: fine_of = fine_entry(1023 - t[9:0]);
                2'd2: fine_of = -fine_entry(t[9:0]);
                default: fine_of = -fine_entry(1023 - t[9:0]);
            endcase
        end
    endfunction

    reg signed [71:0] rotation_c, rotation_s;
    task fine_rotation;
        input [31:0] theta;
        reg signed [71:0] fc, fs, v, d, e;
        begin
            fs = fine_of(theta[31:20]);
            fc = fine_of(theta[31:20] + 12'd1024);
            v  = 2 * $signed({55'd0, theta[19:3]}) + 1 - 131072;
            d  = rshr(v * 102944, 17);
            e  = rshr(d * d, 28);
            rotation_c = sat(fc + rshr(-fc * e - fs * d, 27), 35);
            rotation_s = sat(fs + rshr(fc * d - fs * e, 27), 35);
        end
    endtask

    // REFERENCE
    task reference;
        input [5:0] mask;
        integer i, j, k, m, n, offset, count, entry;
        integer member [0:5];
        reg signed [63:0] sum_re, sum_im, port_re, port_im;
        reg signed [71:0] arc_re_wide, arc_im_wide, current;
        begin
            for (j = 0; j < NODES; j = j + 1) begin
                sum_re = static_re[j];
                sum_im = static_im[j];
                for (k = 0; k < 4; k = k + 1) begin
                    sum_re = sum_re + partial_re[k][j];
                    sum_im = sum_im + partial_im[k][j];
                end
                if (j >= NODES - 16) begin
                    sum_re = sum_re + dut_re[j - (NODES - 16)];
                    sum_im = sum_im + dut_im[j - (NODES - 16)];
                end
                sum_re = sum_re + tail_sum_re[j];
                sum_im = sum_im + tail_sum_im[j];
                if (tail_sum_re[j] != 0 &&
                    (sat(rshr(wide(sum_re), node_shift[j]), 35) != rshr(wide(sum_re), node_shift[j]) ||
                     sat(rshr(wide(sum_im), node_shift[j]), 35) != rshr(wide(sum_im), node_shift[j])))
                    tail_saturated = tail_saturated + 1;
                x_re[j] = sat(rshr(wide(sum_re), node_shift[j]), 35);
                x_im[j] = sat(rshr(wide(sum_im), node_shift[j]), 35);
            end
            for (i = 0; i < ROWS; i = i + 1) begin
                acc_re[i] = 0;
                acc_im[i] = 0;
                for (j = 0; j < NODES; j = j + 1) begin
                    acc_re[i] = acc_re[i] + coef_re[active_bank][i*COLS+j] * x_re[j]
                                          - coef_im[active_bank][i*COLS+j] * x_im[j];
                    acc_im[i] = acc_im[i] + coef_re[active_bank][i*COLS+j] * x_im[j]
                                          + coef_im[active_bank][i*COLS+j] * x_re[j];
                end
                w_re[i] = sat(rshr(wide(acc_re[i]), solve_shift), 32);
                w_im[i] = sat(rshr(wide(acc_im[i]), solve_shift), 32);
                if (w_re[i] != rshr(wide(acc_re[i]), solve_shift))
                    w_saturated = w_saturated + 1;
            end
            n = 0;
            for (k = 0; k < 6; k = k + 1) begin
                u_re[k] = 0;
                u_im[k] = 0;
                a_re[k] = 0;
                a_im[k] = 0;
                if (mask[k]) begin
                    member[n] = k;
                    n = n + 1;
                    u_re[k] = sat(wide((pole_p[k] == 127 ? 0 : w_re[pole_p[k]]) -
                                       (pole_q[k] == 127 ? 0 : w_re[pole_q[k]])), 25);
                    u_im[k] = sat(wide((pole_p[k] == 127 ? 0 : w_im[pole_p[k]]) -
                                       (pole_q[k] == 127 ? 0 : w_im[pole_q[k]])), 25);
                    if (u_re[k] != (pole_p[k] == 127 ? 0 : w_re[pole_p[k]]) -
                                   (pole_q[k] == 127 ? 0 : w_re[pole_q[k]]))
                        u_saturated = u_saturated + 1;
                end
            end
            offset = 0;
            for (m = 1; m < mask; m = m + 1) begin
                count = 0;
                for (k = 0; k < 6; k = k + 1)
                    count = count + ((m >> k) & 1);
                offset = offset + count * count;
            end
            for (i = 0; i < n; i = i + 1) begin
                sum_re = 0;
                sum_im = 0;
                for (m = 0; m < n; m = m + 1) begin
                    entry   = offset + i * n + m;
                    port_re = port_entry(pm_high_re[active_bank][entry], pm_low_re[active_bank][entry]);
                    port_im = port_entry(pm_high_im[active_bank][entry], pm_low_im[active_bank][entry]);
                    if ((port_re < 0 && pm_low_re[active_bank][entry][16]) ||
                        (port_im < 0 && pm_low_im[active_bank][entry][16]))
                        split_entries = split_entries + 1;
                    sum_re = sum_re + port_re * u_re[member[m]] - port_im * u_im[member[m]];
                    sum_im = sum_im + port_re * u_im[member[m]] + port_im * u_re[member[m]];
                end
                a_re[member[i]] = sat(rshr(wide(sum_re), port_shift), 35);
                a_im[member[i]] = sat(rshr(wide(sum_im), port_shift), 35);
                if (a_re[member[i]] != rshr(wide(sum_re), port_shift))
                    a_saturated = a_saturated + 1;
                if (a_re[member[i]] != 0 || a_im[member[i]] != 0)
                    arcing_nonzero = arcing_nonzero + 1;
            end
            for (i = 0; i < ROWS; i = i + 1) begin
                sum_re = acc_re[i];
                sum_im = acc_im[i];
                for (k = 0; k < 6; k = k + 1) begin
                    sum_re = sum_re + coef_re[active_bank][i*COLS+NODES+k] * a_re[k]
                                    - coef_im[active_bank][i*COLS+NODES+k] * a_im[k];
                    sum_im = sum_im + coef_re[active_bank][i*COLS+NODES+k] * a_im[k]
                                    + coef_im[active_bank][i*COLS+NODES+k] * a_re[k];
                end
                v_re[i] = sat(rshr(wide(sum_re), solve_shift), 18);
                v_im[i] = sat(rshr(wide(sum_im), solve_shift), 18);
                if (v_re[i] != rshr(wide(sum_re), solve_shift))
                    saturated = saturated + 1;
            end
            fine_rotation(step_phase);
            for (k = 0; k < 6; k = k + 1) begin
                arc_re_wide = a_re[k];
                arc_im_wide = a_im[k];
                current = arc_re_wide * rotation_c - arc_im_wide * rotation_s;
                pole_current[k] = current;
                expect_negative[k] = current < 0;
                expect_zero[k]     = current == 0;
                if (current >= 72'sd9007199254740992 || current < -72'sd9007199254740992)
                    wide_currents = wide_currents + 1;
            end
        end
    endtask

    // TAIL REFERENCE
    // Step m of a tail born in step n0 has d = m - n0 and theta = m * PHASE_STEP.
    task tail_currents;
        input integer m;
        integer k, j;
        reg signed [71:0] window, level, charge, fade, real_level, turn_re, turn_im;
        begin
            fine_rotation(m * PHASE_STEP);
            expect_ended = 6'd0;
            for (j = 0; j < 128; j = j + 1) begin
                tail_sum_re[j] = 0;
                tail_sum_im[j] = 0;
            end
            for (k = 0; k < 6; k = k + 1) begin
                tail_t_re[k] = 0;
                tail_t_im[k] = 0;
                if (tail_alive[k] && arc_mask[k]) begin
                    tail_alive[k]   = 1'b0;
                    expect_ended[k] = 1'b1;
                    tails_cut       = tails_cut + 1;
                end
                if (tail_alive[k]) begin
                    j      = m - tail_birth[k];
                    window = 16777216 - 768 * j * j + 2 * j * j * j;
                    fade   = (j == 1) ? 8388608 : 0;
                    charge = tail_charge[k];
                    level  = sat(rshr(charge * window, 24), 35);
                    charge = tail_real[k];
                    real_level = sat(rshr(charge * fade, 24), 35);
                    turn_re = rshr(real_level * rotation_c + level * rotation_s, 33);
                    turn_im = rshr(level * rotation_c - real_level * rotation_s, 33);
                    tail_t_re[k] = sat(turn_re, 35);
                    tail_t_im[k] = sat(turn_im, 35);
                    if (tail_t_re[k] != turn_re)
                        clamps_seen[4] = 1'b1;
                    if (tail_t_im[k] != turn_im)
                        clamps_seen[5] = 1'b1;
                    if (real_level != 0)
                        fading_tails = fading_tails + 1;
                    if (j >= 2 && tail_real[k] != 0)
                        faded_tails = faded_tails + 1;
                    if (tail_flag[k][0] && tail_node_p[k] != 127) begin
                        tail_sum_re[tail_node_p[k]] = tail_sum_re[tail_node_p[k]] - tail_t_re[k];
                        tail_sum_im[tail_node_p[k]] = tail_sum_im[tail_node_p[k]] - tail_t_im[k];
                    end
                    if (tail_flag[k][1] && tail_node_q[k] != 127) begin
                        tail_sum_re[tail_node_q[k]] = tail_sum_re[tail_node_q[k]] + tail_t_re[k];
                        tail_sum_im[tail_node_q[k]] = tail_sum_im[tail_node_q[k]] + tail_t_im[k];
                    end
                end
                expect_running[k] = tail_alive[k];
            end
        end
    endtask

    // After the solve of step m: new tails keep Q from their arcing current,
    // and a tail ends after d = 255.
    reg [6:0]  birth_p [0:5];
    reg [6:0]  birth_q [0:5];
    reg [11:0] birth_flags;
    task tail_births;
        input integer m;
        input [5:0] zeros;
        integer k;
        reg signed [71:0] arc_re_wide, arc_im_wide;
        begin
            fine_rotation(m * PHASE_STEP);
            for (k = 0; k < 6; k = k + 1) begin
                if (zeros[k]) begin
                    arc_re_wide    = a_re[k];
                    arc_im_wide    = a_im[k];
                    tail_alive[k]  = 1'b1;
                    tail_birth[k]  = m;
                    tail_charge[k] = sat(rshr(arc_re_wide * rotation_s + arc_im_wide * rotation_c, 33), 35);
                    tail_real[k]   = sat(rshr(arc_re_wide * rotation_c - arc_im_wide * rotation_s, 33), 35);
                    if (tail_real[k] != rshr(arc_re_wide * rotation_c - arc_im_wide * rotation_s, 33))
                        clamps_seen[tail_real[k] < 0] = 1'b1;
                    if (tail_charge[k] != rshr(arc_re_wide * rotation_s + arc_im_wide * rotation_c, 33))
                        clamps_seen[2 + (tail_charge[k] < 0)] = 1'b1;
                    tail_node_p[k] = birth_p[k];
                    tail_node_q[k] = birth_q[k];
                    tail_flag[k]   = birth_flags[2*k +: 2];
                end
                if (tail_alive[k] && m + 1 - tail_birth[k] > 255)
                    tail_alive[k] = 1'b0;
            end
        end
    endtask

    // BUS TASKS
    task register_write;
        input [15:0] address;
        input [31:0] value;
        begin
            @(posedge clk);
            reg_req   <= 1'b1;
            reg_write <= 1'b1;
            reg_addr  <= address;
            reg_wdata <= value;
            @(posedge clk);
            reg_req <= 1'b0;
            while (!reg_ack)
                @(posedge clk);
        end
    endtask

    // Fills the standby bank and port-matrix half, which become active at
    // the next flip.
    task load_standby;
        input integer scale;
        integer i, j, bank;
        begin
            bank = 1 - active_bank;
            for (i = 0; i < ROWS; i = i + 1)
                for (j = 0; j < COLS; j = j + 1) begin
                    coef_re[bank][i*COLS+j] = random_value(18, scale);
                    coef_im[bank][i*COLS+j] = random_value(18, scale);
                    @(posedge clk);
                    coef_we   <= 1'b1;
                    coef_lane <= i / 10;
                    coef_addr <= j * 10 + i % 10;
                    coef_data <= {coef_re[bank][i*COLS+j], coef_im[bank][i*COLS+j]};
                end
            // Wl is drawn from a seed of its own, so the other random values
            // stay those of the tail plan.
            for (i = 0; i < 672; i = i + 1) begin
                pm_high_re[bank][i] = random_value(18, scale);
                pm_high_im[bank][i] = random_value(18, scale);
                pm_low_re[bank][i]  = $random(low_seed);
                pm_low_im[bank][i]  = $random(low_seed);
                @(posedge clk);
                coef_we <= 1'b0;
                pm_we   <= 1'b1;
                pm_addr <= 2 * i;
                pm_data <= {pm_high_re[bank][i], pm_high_im[bank][i]};
                @(posedge clk);
                pm_addr <= 2 * i + 1;
                pm_data <= {1'b0, pm_low_re[bank][i], 1'b0, pm_low_im[bank][i]};
            end
            @(posedge clk);
            coef_we <= 1'b0;
            pm_we   <= 1'b0;
        end
    endtask

    task load_tables;
        input integer scale;
        integer j;
        begin
            solve_shift = 12 + $unsigned($random(seed)) % 20;
            register_write(16'h3000, solve_shift);
            for (j = 0; j < 128; j = j + 1) begin
                node_shift[j] = $unsigned($random(seed)) % 16;
                static_re[j]  = random_value(32, scale);
                static_im[j]  = random_value(32, scale);
                register_write(16'h3080 + j, node_shift[j]);
                register_write(16'h3100 + 2*j, static_re[j]);
                register_write(16'h3101 + 2*j, static_im[j]);
            end
        end
    endtask

    task load_injections;
        input integer scale;
        integer j, k;
        begin
            for (k = 0; k < 4; k = k + 1)
                for (j = 0; j < 128; j = j + 1) begin
                    partial_re[k][j] = random_value(32, scale);
                    partial_im[k][j] = random_value(32, scale);
                end
            for (k = 0; k < 16; k = k + 1) begin
                dut_re[k] = random_value(32, scale);
                dut_im[k] = random_value(32, scale);
                @(posedge clk);
                dut_we      <= 1'b1;
                dut_channel <= k;
                dut_current <= {dut_re[k], dut_im[k]};
            end
            @(posedge clk);
            dut_we <= 1'b0;
        end
    endtask

    // ENGINE PARTIALS
    // Each read returns the entry one cycle later and clears it.
    integer e;
    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            pinj_data[e] <= pinj_rd ? {partial_re[e][pinj_addr], partial_im[e][pinj_addr]} : 64'hDEAD_BEEF_DEAD_BEEF;
            if (pinj_rd) begin
                partial_re[e][pinj_addr] = 0;
                partial_im[e][pinj_addr] = 0;
            end
        end
    end

    // V BUS MONITOR
    integer pairs_seen;
    integer first_vbus, last_vbus, pole_cycle;
    integer poles_seen;
    always @(posedge clk) begin
        if (vbus_valid) begin
            if (pairs_seen == 0)
                first_vbus = step_cycle;
            last_vbus = step_cycle;
            pairs_seen = pairs_seen + 1;
            if (vbus_v0 !== {v_re[vbus_node][17:0], v_im[vbus_node][17:0]} ||
                vbus_v1 !== {v_re[vbus_node+1][17:0], v_im[vbus_node+1][17:0]}) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL node %0d: got %h %h, expected %h%h %h%h", vbus_node,
                             vbus_v0, vbus_v1, v_re[vbus_node][17:0], v_im[vbus_node][17:0],
                             v_re[vbus_node+1][17:0], v_im[vbus_node+1][17:0]);
            end
        end
        if (pole_valid) begin
            poles_seen = poles_seen + 1;
            pole_cycle = step_cycle;
            if (pole_negative !== expect_negative || pole_zero !== expect_zero) begin
                errors = errors + 1;
                $display("FAIL pole signs: got %b %b, expected %b %b", pole_negative, pole_zero,
                         expect_negative, expect_zero);
            end
        end
    end

    // ARCING CURRENT MONITOR
    // A column or a pole product reads A_k in the cycle flagged here, and A_k
    // of a position in the set must have been stored before. The least
    // spare cycles of the run are reported.
    integer arc_stored [0:5];
    integer column_spare, pole_spare, spare, p;
    always @(posedge clk) begin
        if (step_tick)
            for (p = 0; p < 6; p = p + 1)
                arc_stored[p] = -1;
        if (dut.comp.arc_valid)
            arc_stored[dut.comp.arc_target] = step_cycle + 1;
        if (dut.comp.column_valid[5] && arc_mask[dut.comp.column_position[5]]) begin
            spare = step_cycle - arc_stored[dut.comp.column_position[5]];
            if (arc_stored[dut.comp.column_position[5]] < 0 || spare < 0) begin
                errors = errors + 1;
                $display("FAIL column %0d read at cycle %0d, A stored at %0d", dut.comp.column_position[5],
                         step_cycle, arc_stored[dut.comp.column_position[5]]);
            end else if (spare < column_spare)
                column_spare = spare;
        end
        if (dut.comp.pole_d[1] && arc_mask[dut.comp.source_d[1]]) begin
            spare = step_cycle - arc_stored[dut.comp.source_d[1]];
            if (arc_stored[dut.comp.source_d[1]] < 0 || spare < 0) begin
                errors = errors + 1;
                $display("FAIL pole product %0d read at cycle %0d, A stored at %0d", dut.comp.source_d[1],
                         step_cycle, arc_stored[dut.comp.source_d[1]]);
            end else if (spare < pole_spare)
                pole_spare = spare;
        end
    end

    // TAIL CYCLE MONITOR
    // Every T must be stored before the tail decision, and the table update
    // must be over before the last cycle of the step. The bus tasks between
    // steps hold step_cycle at its last value, so an update that runs on is
    // seen there.
    integer last_turn, first_write, last_write, last_commit;
    always @(posedge clk) begin
        if (dut.comp.round_valid && dut.comp.round_kind == dut.comp.TURN)
            last_turn = step_cycle + 1;
        if (dut.comp.table_we && step_cycle > COMMIT) begin
            if (first_write < 0)
                first_write = step_cycle;
            last_write = step_cycle;
        end
        if (dut.comp.committing)
            last_commit = step_cycle;
    end

    // RESULT RAM MONITOR
    // A port read must find its row written by the open-circuit drain of the
    // step, and a V-bus read both rows written by the final drain. Lanes 2
    // and 3 of a group drain their rings one revolution after the drain
    // column, so no product may reach one of their rows between the drain
    // column and that late drain. The least spare cycles between a write and
    // its read are reported.
    wire [LANES-1:0]   probe_we, probe_drain, probe_late, probe_lo, probe_hi;
    wire [4*LANES-1:0] probe_we_row, probe_drain_row, probe_late_row, probe_lo_row, probe_hi_row;
    genvar gl;
    generate
        for (gl = 0; gl < LANES; gl = gl + 1) begin : probe
            assign probe_we[gl]                = dut.array.lane[gl].lane.result_we;
            assign probe_we_row[4*gl +: 4]     = dut.array.lane[gl].lane.result_row;
            assign probe_drain[gl]             = dut.array.lane[gl].lane.sum_drain;
            assign probe_drain_row[4*gl +: 4]  = dut.array.lane[gl].lane.sum_row;
            assign probe_late[gl]              = gl % 4 >= 2 && dut.array.lane[gl].lane.drain_valid;
            assign probe_late_row[4*gl +: 4]   = dut.array.lane[gl].lane.drain_row;
            assign probe_lo[gl]                = dut.array.lane[gl].lane.stage_valid[6];
            assign probe_lo_row[4*gl +: 4]     = dut.array.lane[gl].lane.stage_row[6];
            assign probe_hi[gl]                = dut.array.lane[gl].lane.stage_valid[7];
            assign probe_hi_row[4*gl +: 4]     = dut.array.lane[gl].lane.stage_row[7];
        end
    endgenerate

    integer drains [0:ROWS-1];          // W writes of each row in this step
    integer written_at [0:ROWS-1];
    reg     late_pending [0:ROWS-1];
    integer port_spare, vbus_spare, read_spare, ticks_seen;
    integer ml, mr, read_row;
    task check_drains;
        begin
            for (mr = 0; mr < ROWS; mr = mr + 1)
                if (drains[mr] != 2) begin
                    errors = errors + 1;
                    $display("FAIL lane %0d row %0d: %0d W writes in the step, expected 2", mr / 10,
                             mr % 10, drains[mr]);
                end
        end
    endtask

    task check_read;
        input integer row;
        input integer passes;
        begin
            read_spare = step_cycle - written_at[row] - 1;
            if (drains[row] != passes) begin
                errors = errors + 1;
                if (passes == 1)
                    $display("FAIL port read of lane %0d row %0d at cycle %0d before its drain", row / 10,
                             row % 10, step_cycle);
                else
                    $display("FAIL V-bus read of lane %0d row %0d at cycle %0d after %0d of 2 drains", row / 10,
                             row % 10, step_cycle, drains[row]);
            end else if (passes == 1 && read_spare < port_spare)
                port_spare = read_spare;
            else if (passes == 2 && read_spare < vbus_spare)
                vbus_spare = read_spare;
        end
    endtask

    always @(posedge clk) begin
        if (step_tick) begin
            if (ticks_seen > 0)
                check_drains;
            ticks_seen = ticks_seen + 1;
            for (mr = 0; mr < ROWS; mr = mr + 1)
                drains[mr] = 0;
        end

        // Reads in the cycle in which the lanes take them
        if (dut.array.rd_en_1) begin
            read_row = 10 * dut.array.group_rd_lane[0] + 2 * dut.array.group_rd_pair[0];
            if (dut.array.rd_wide_1 && !dut.comp.return_ground[1])
                check_read(read_row + dut.array.rd_odd_1, 1);
            if (!dut.array.rd_wide_1) begin
                check_read(read_row, 2);
                check_read(read_row + 1, 2);
            end
        end

        for (ml = 0; ml < LANES; ml = ml + 1) begin
            if (probe_lo[ml] && late_pending[10 * ml + probe_lo_row[4*ml +: 4]] ||
                probe_hi[ml] && late_pending[10 * ml + probe_hi_row[4*ml +: 4]]) begin
                errors = errors + 1;
                $display("FAIL lane %0d: a product reaches the ring at cycle %0d before the late drain",
                         ml, step_cycle);
            end
            if (probe_late[ml] && !late_pending[10 * ml + probe_late_row[4*ml +: 4]]) begin
                errors = errors + 1;
                $display("FAIL lane %0d row %0d: late drain at cycle %0d without a drain column", ml,
                         probe_late_row[4*ml +: 4], step_cycle);
            end
            if (probe_late[ml])
                late_pending[10 * ml + probe_late_row[4*ml +: 4]] = 1'b0;
            if (probe_drain[ml] && ml % 4 >= 2)
                late_pending[10 * ml + probe_drain_row[4*ml +: 4]] = 1'b1;
            if (probe_we[ml]) begin
                drains[10 * ml + probe_we_row[4*ml +: 4]] = drains[10 * ml + probe_we_row[4*ml +: 4]] + 1;
                written_at[10 * ml + probe_we_row[4*ml +: 4]] = step_cycle;
            end
        end
    end

    // INJECTION MONITOR
    // Every column of the assembler against the reference X, tails included.
    integer columns_seen, ended_seen;
    reg [5:0] ended_union;
    always @(posedge clk) begin
        if (dut.assembler.x_valid) begin
            columns_seen = columns_seen + 1;
            if (dut.assembler.x_data !== {x_re[dut.assembler.x_col][34:0], x_im[dut.assembler.x_col][34:0]}) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL X of column %0d: got %h, expected %h %h", dut.assembler.x_col,
                             dut.assembler.x_data, x_re[dut.assembler.x_col][34:0],
                             x_im[dut.assembler.x_col][34:0]);
            end
        end
        if (tail_ended != 6'd0) begin
            ended_seen  = ended_seen + 1;
            ended_union = ended_union | tail_ended;
        end
    end

    // Both fine rotations of the step, read after the step.
    task check_rotations;
        input [31:0] theta;
        begin
            fine_rotation(theta);
            if (dut.comp.rotation_re[0] !== rotation_c[34:0] || dut.comp.rotation_im[0] !== rotation_s[34:0]) begin
                errors = errors + 1;
                $display("FAIL rotation of phase %h: got %h %h, expected %h %h", theta,
                         dut.comp.rotation_re[0], dut.comp.rotation_im[0], rotation_c[34:0], rotation_s[34:0]);
            end
            fine_rotation(theta + phase_step);
            if (dut.comp.rotation_re[1] !== rotation_c[34:0] || dut.comp.rotation_im[1] !== rotation_s[34:0]) begin
                errors = errors + 1;
                $display("FAIL rotation of phase %h: got %h %h, expected %h %h", theta + phase_step,
                         dut.comp.rotation_re[1], dut.comp.rotation_im[1], rotation_c[34:0], rotation_s[34:0]);
            end
        end
    endtask

    // Q, T and the running set of every tail in the present step, read
    // before the compensation unit forms those of the next step.
    task check_tails;
        input integer m;
        integer k;
        begin
            if (tail_running !== expect_running) begin
                errors = errors + 1;
                $display("FAIL step %0d: running tails %b, expected %b", m, tail_running, expect_running);
            end
            // Position 2 ends at ground with its flag set, which no column shows.
            if (dut.comp.tail_table[127] !== 76'd0) begin
                errors = errors + 1;
                $display("FAIL step %0d: tail table entry of node 127 is %h", m, dut.comp.tail_table[127]);
            end
            for (k = 0; k < 6; k = k + 1)
                if (expect_running[k] &&
                    (dut.comp.quadrature_operand[k] !== tail_charge[k][34:0] ||
                     dut.comp.real_operand[k] !== tail_real[k][34:0] ||
                     dut.comp.tail_re[k] !== tail_t_re[k][34:0] ||
                     dut.comp.tail_im[k] !== tail_t_im[k][34:0])) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("FAIL step %0d tail %0d: I %h Q %h T %h %h, expected %h %h %h %h", m, k,
                                 dut.comp.real_operand[k], dut.comp.quadrature_operand[k],
                                 dut.comp.tail_re[k], dut.comp.tail_im[k], tail_real[k][34:0],
                                 tail_charge[k][34:0], tail_t_re[k][34:0], tail_t_im[k][34:0]);
                end
        end
    endtask

    // STEP
    integer phase_plan = 0;
    real    turns;
    reg [63:0] phase_wide;
    reg [31:0] phase_edge [0:3];
    task run_step;
        input [5:0] mask;
        input flip;
        integer c;
        begin
            solve_shift = (mask == 6'b000001) ? 6'd0 :
                          (mask == 6'b111110) ? 6'd63 :
                          (mask == 6'b011010) ? 6'd14 : 14 + $unsigned($random(seed)) % 30;
            register_write(16'h3000, solve_shift);
            arc_mask    = mask;
            // Phases at the ends of an entry and of a quadrant, then random
            step_phase  = (phase_plan < 4) ? phase_edge[phase_plan] : $random(seed);
            phase_plan  = phase_plan + 1;
            phase_index = step_phase[31:20];
            port_shift  = (mask == 6'b011010) ? 6'd0 : 23 + $unsigned($random(seed)) % 22;
            if (mask == 6'b111110)
                port_shift = 6'd63;
            saturated      = 0;
            w_saturated    = 0;
            u_saturated    = 0;
            a_saturated    = 0;
            arcing_nonzero = 0;
            wide_currents  = 0;
            if (flip)
                active_bank = 1 - active_bank;
            reference(mask);
            // From the sixth step the lowest member's current is turned to
            // within a few LSB of zero, where only the full 71-bit sum gives
            // its sign.
            if (phase_plan > 5 && mask != 6'd0) begin
                c = 0;
                while (!mask[c])
                    c = c + 1;
                turns = 0.25 - $atan2(1.0 * a_im[c], 1.0 * a_re[c]) / (2.0 * 3.14159265358979323846);
                if (turns < 0.0)
                    turns = turns + 1.0;
                phase_wide  = turns * 4294967296.0;
                step_phase  = phase_wide[31:0];
                phase_index = step_phase[31:20];
                saturated = 0; w_saturated = 0; u_saturated = 0; a_saturated = 0;
                arcing_nonzero = 0; wide_currents = 0;
                reference(mask);
                $display("pole current of position %0d turned to %0d", c, pole_current[c]);
            end
            pairs_seen   = 0;
            poles_seen   = 0;
            columns_seen = 0;
            tick_next  <= 1'b1;
            @(posedge clk);
            tick_next  <= 1'b0;
            step_tick  <= 1'b1;
            bank_flip  <= flip;
            step_cycle <= 11'd0;
            for (c = 1; c < STEP; c = c + 1) begin
                @(posedge clk);
                step_tick  <= 1'b0;
                bank_flip  <= 1'b0;
                step_cycle <= c;
            end
            @(posedge clk);
            if (pairs_seen != NODES / 2) begin
                errors = errors + 1;
                $display("FAIL step: %0d V-bus pairs, expected %0d", pairs_seen, NODES / 2);
            end
            if (poles_seen != 1) begin
                errors = errors + 1;
                $display("FAIL step: %0d pole results, expected 1", poles_seen);
            end
            if (columns_seen != NODES) begin
                errors = errors + 1;
                $display("FAIL step: %0d injection columns, expected %0d", columns_seen, NODES);
            end
            check_rotations(step_phase);
            $display("step mask %b S %0d Sp %0d: V bus cycles %0d to %0d, pole signs at %0d, saturated V %0d W %0d U %0d A %0d, %0d arcing currents, %0d beyond 54 bits, errors %0d",
                     mask, solve_shift, port_shift, first_vbus, last_vbus, pole_cycle, saturated,
                     w_saturated, u_saturated, a_saturated, arcing_nonzero, wide_currents, errors);
        end
    endtask

    // TAIL STEPS
    // Positions 0 and 1 share node b, position 2 ends at ground with both
    // flags, position 3 arcs up to its zero in step 50 and keeps a tail
    // without flags, and position 4 starts a tail that its next step ends at
    // once. Position 0 changes its pole from step 10.
    function [5:0] tail_mask_plan;
        input integer s;
        begin
            if (s < 2)
                tail_mask_plan = 6'b011111;
            else if (s < 4)
                tail_mask_plan = 6'b011010;
            else if (s >= 20 && s <= 25)
                tail_mask_plan = 6'b011100;
            else if (s <= 45)
                tail_mask_plan = 6'b011000;
            else if (s <= 50)
                tail_mask_plan = 6'b001000;
            else
                tail_mask_plan = 6'b000000;
        end
    endfunction

    function [5:0] tail_zero_plan;
        input integer s;
        begin
            case (s)
                1:       tail_zero_plan = 6'b000101;
                3:       tail_zero_plan = 6'b000010;
                25:      tail_zero_plan = 6'b000100;
                40:      tail_zero_plan = 6'b010000;
                50:      tail_zero_plan = 6'b001000;
                default: tail_zero_plan = 6'b000000;
            endcase
        end
    endfunction

    reg [6:0] tail_node [0:4];
    task tail_poles;
        input integer s;
        begin
            pole_p[0] = (s < 10) ? tail_node[0] : tail_node[4];
            pole_q[0] = (s < 10) ? tail_node[1] : tail_node[3];
            pole_p[1] = tail_node[1];
            pole_q[1] = tail_node[2];
            pole_p[2] = tail_node[3];
            pole_q[2] = 7'd127;
            pole_p[4] = tail_node[4];
            pole_q[4] = tail_node[0];
            pole_nodes[0 +: 14]  = {pole_q[0], pole_p[0]};
            pole_nodes[14 +: 14] = {pole_q[1], pole_p[1]};
            pole_nodes[28 +: 14] = {pole_q[2], pole_p[2]};
            pole_nodes[56 +: 14] = {pole_q[4], pole_p[4]};
            pole_tails = (s < 10) ? 12'b00_11_00_11_01_11 : 12'b00_11_00_11_01_10;
        end
    endtask

    task run_tail_step;
        input integer s;
        reg [5:0] mask, zeros;
        integer c, m;
        begin
            m          = FIRST_STEP + s;
            mask       = tail_mask_plan(s);
            zeros      = tail_zero_plan(s) & mask;
            arc_mask   = mask;
            step_phase = m * PHASE_STEP;
            phase_index = step_phase[31:20];
            // A saturates at the zeros of steps 3, 25 and 50. I is clamped at
            // both ends of its range (positions 1 and 3), Q at the upper end
            // (position 2), and T_im of position 1 saturates for d = 1 to 9.
            port_shift  = (s == 3 || s == 25) ? 6'd0 : 25 + $unsigned($random(seed)) % 4;
            if (s == 50)
                port_shift = 6'd0;
            solve_shift = 14 + $unsigned($random(seed)) % 6;
            register_write(16'h3000, solve_shift);
            saturated = 0; w_saturated = 0; u_saturated = 0; a_saturated = 0;
            arcing_nonzero = 0; wide_currents = 0; tail_saturated = 0;
            tail_currents(m);
            reference(mask);
            for (c = 0; c < 6; c = c + 1) begin
                birth_p[c] = pole_p[c];
                birth_q[c] = pole_q[c];
            end
            birth_flags = pole_tails;
            pairs_seen   = 0;
            poles_seen   = 0;
            columns_seen = 0;
            ended_seen   = 0;
            ended_union  = 6'd0;
            last_turn    = -1;
            first_write  = -1;
            last_write   = -1;
            last_commit  = -1;
            tick_next  <= 1'b1;
            @(posedge clk);
            tick_next  <= 1'b0;
            step_tick  <= 1'b1;
            step_cycle <= 11'd0;
            tail_start <= 6'd0;
            for (c = 1; c < TAIL_STEP; c = c + 1) begin
                @(posedge clk);
                step_tick  <= 1'b0;
                step_cycle <= c;
                if (c == 10)
                    check_tails(m);
                if (c == ZERO_CYCLE)
                    tail_start <= zeros;
                if (c == DECIDED) begin
                    arc_mask = tail_mask_plan(s + 1);
                    tail_poles(s + 1);
                end
                if (s == CLEAR_STEP && c >= TAIL_STEP - 13 && c < TAIL_STEP - 10)
                    tail_clear <= 1'b1;
                else
                    tail_clear <= 1'b0;
            end
            @(posedge clk);
            if (pairs_seen != NODES / 2 || poles_seen != 1 || columns_seen != NODES) begin
                errors = errors + 1;
                $display("FAIL step %0d: %0d V-bus pairs, %0d pole results, %0d columns", m,
                         pairs_seen, poles_seen, columns_seen);
            end
            if (last_turn < 0 || last_turn >= COMMIT) begin
                errors = errors + 1;
                $display("FAIL step %0d: last T stored at cycle %0d, decision at %0d", m, last_turn, COMMIT);
            end
            if (last_commit < COMMIT || last_commit >= TAIL_STEP - 1) begin
                errors = errors + 1;
                $display("FAIL step %0d: tail table update runs to cycle %0d of %0d", m, last_commit, TAIL_STEP);
            end
            if (ended_union !== expect_ended || ended_seen > 1) begin
                errors = errors + 1;
                $display("FAIL step %0d: ended tails %b in %0d pulses, expected %b", m, ended_union,
                         ended_seen, expect_ended);
            end
            check_rotations(step_phase);
            tail_births(m, zeros);
            if (s == CLEAR_STEP)
                for (c = 0; c < 6; c = c + 1)
                    tail_alive[c] = 1'b0;
            if (s < 5 || s % 50 == 0 || expect_ended != 6'd0 || zeros != 6'd0 || s >= TAIL_STEPS - 16)
                $display("tail step %0d mask %b zeros %b: running %b ended %b, Q %0d %0d %0d %0d, I %0d %0d %0d %0d, T0 %0d %0d, saturated A %0d X %0d, T stored by %0d, table writes %0d to %0d, update to %0d, errors %0d",
                         s, mask, zeros, expect_running, expect_ended, tail_charge[0], tail_charge[1],
                         tail_charge[2], tail_charge[3], tail_real[0], tail_real[1], tail_real[2],
                         tail_real[3], tail_t_re[0], tail_t_im[0], a_saturated, tail_saturated,
                         last_turn, first_write, last_write, last_commit, errors);
        end
    endtask

    integer k, s;
    reg [5:0] mask_plan [0:7];
    initial begin
        seed = SEED;
        low_seed = SEED + 1;
        split_entries = 0;
        column_spare = 1000;
        pole_spare = 1000;
        port_spare = 1000;
        vbus_spare = 1000;
        ticks_seen = 0;
        for (k = 0; k < ROWS; k = k + 1) begin
            drains[k]       = 0;
            written_at[k]   = 0;
            late_pending[k] = 1'b0;
        end
        errors = 0;
        active_bank = 0;
        for (e = 0; e < 4; e = e + 1)
            pinj_data[e] = 64'd0;
        tails_cut      = 0;
        fading_tails   = 0;
        faded_tails    = 0;
        clamps_seen    = 6'd0;
        for (k = 0; k < 6; k = k + 1)
            tail_alive[k] = 1'b0;
        for (k = 0; k < 128; k = k + 1) begin
            tail_sum_re[k] = 0;
            tail_sum_im[k] = 0;
        end
        columns_seen = 0;
        ended_seen   = 0;
        ended_union  = 6'd0;
        for (k = 0; k < 6; k = k + 1) begin
            // Pole 0 starts at the last node, one of the last rows to drain.
            pole_p[k] = (k == 0) ? NODES - 1 : $unsigned($random(seed)) % NODES;
            pole_q[k] = (k % 3 == 2) ? 7'd127 : $unsigned($random(seed)) % NODES;
            pole_nodes[14*k +: 14] = {pole_q[k], pole_p[k]};
        end
        phase_edge[0] = 32'h0000_0000;
        phase_edge[1] = 32'hFFFF_FFFF;
        phase_edge[2] = 32'h3FFF_FFF8;
        phase_edge[3] = 32'h8000_0007;
        mask_plan[0] = 6'b000000;
        mask_plan[1] = 6'b111111;
        mask_plan[2] = 6'b000101;
        mask_plan[3] = 6'b100000;
        mask_plan[4] = 6'b011010;
        mask_plan[5] = 6'b110111;
        mask_plan[6] = 6'b000001;
        mask_plan[7] = 6'b111110;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        repeat (3) @(posedge clk);

        load_tables(12);
        load_standby(4);
        for (s = 0; s < STEPS; s = s + 1) begin
            load_injections(8 + 4 * (s % 3));
            run_step(mask_plan[s % 8], s == 0 || s == 3);
            if (s == 1)
                load_standby(2);
        end

        // Tail nodes take no shift, so X shows every T exactly.
        for (k = 0; k < 5; k = k + 1) begin
            tail_node[k] = (NODES / 5) * k + 1;
            node_shift[tail_node[k]] = 0;
            register_write(16'h3080 + tail_node[k], 0);
        end
        tail_poles(0);
        for (s = 0; s < TAIL_STEPS; s = s + 1) begin
            load_injections(8 + 4 * (s % 3));
            run_tail_step(s);
        end
        if (tails_cut != EARLY_ENDS) begin
            errors = errors + 1;
            $display("FAIL %0d tails ended early in %0d steps", tails_cut, TAIL_STEPS);
        end
        // The real part must be seen in the first step of a tail and after it,
        // and the clamps of the plan must act.
        $display("tails with a real part %0d, after its window %0d, clamps seen %b (T_im T_re Q- Q+ I- I+)",
                 fading_tails, faded_tails, clamps_seen);
        if (fading_tails == 0 || faded_tails == 0 || (clamps_seen & CLAMPS) != CLAMPS) begin
            errors = errors + 1;
            $display("FAIL real part or clamps of the tails not exercised, expected clamps %b", CLAMPS);
        end

        // The products must have met entries that need Wl unsigned.
        $display("port-matrix entries used with Wh < 0 and Wl[16] set %0d, spare cycles before A is read: columns %0d, pole products %0d",
                 split_entries, column_spare, pole_spare);
        if (split_entries == 0) begin
            errors = errors + 1;
            $display("FAIL no port-matrix entry with Wh < 0 and Wl[16] set was used");
        end

        @(posedge clk);
        check_drains;
        $display("spare cycles between a W write and its read: port reads %0d, V bus %0d",
                 port_spare, vbus_spare);
        if (port_spare == 1000 || vbus_spare == 1000) begin
            errors = errors + 1;
            $display("FAIL no port or V-bus read was checked");
        end

        if (errors == 0)
            $display("PASS tb_solver_datapath LANES=%0d NODES=%0d", LANES, NODES);
        else
            $display("FAIL tb_solver_datapath LANES=%0d NODES=%0d: %0d errors", LANES, NODES, errors);
        $finish;
    end

endmodule
