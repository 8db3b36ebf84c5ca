// Self-checking testbench of the solve, compensation and V bus against an integer reference.
`timescale 1ns / 1ps
module tb_solver_datapath;

    parameter LANES = 2;
    parameter NODES = 20;
    parameter STEP  = 400;
    parameter STEPS = 8;
    parameter SEED  = 1;

    localparam COLS = NODES + 6;
    localparam ROWS = 10 * LANES;

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    // STIMULUS SIGNALS
    reg         step_tick = 1'b0;
    reg  [10:0] step_cycle = 11'd0;
    reg  [11:0] phase_index = 12'd0;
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
    reg  [9:0]  pm_addr = 10'd0;
    reg  [35:0] pm_data = 36'd0;
    reg  [5:0]  arc_mask = 6'd0;
    reg  [83:0] pole_nodes = 84'd0;
    reg  [4:0]  port_shift = 5'd0;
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

    solver_datapath #(.LANES(LANES), .NODES(NODES)) dut (
        .clk(clk), .rst(rst),
        .step_tick(step_tick), .step_cycle(step_cycle), .phase_index(phase_index),
        .bank_flip(bank_flip),
        .pinj_rd(pinj_rd), .pinj_addr(pinj_addr),
        .pinj_data0(pinj_data[0]), .pinj_data1(pinj_data[1]),
        .pinj_data2(pinj_data[2]), .pinj_data3(pinj_data[3]),
        .dut_we(dut_we), .dut_channel(dut_channel), .dut_current(dut_current),
        .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr), .coef_data(coef_data),
        .pm_we(pm_we), .pm_addr(pm_addr), .pm_data(pm_data),
        .arc_mask(arc_mask), .pole_nodes(pole_nodes), .port_shift(port_shift),
        .pole_valid(pole_valid), .pole_negative(pole_negative), .pole_zero(pole_zero),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node), .vbus_v0(vbus_v0), .vbus_v1(vbus_v1)
    );

    // MODEL STATE
    reg signed [17:0] coef_re [0:1][0:ROWS*COLS-1];
    reg signed [17:0] coef_im [0:1][0:ROWS*COLS-1];
    reg signed [17:0] pm_re [0:1][0:671];
    reg signed [17:0] pm_im [0:1][0:671];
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

    function signed [71:0] wide;
        input signed [63:0] value;
        begin
            wide = value;
        end
    endfunction

    function signed [63:0] sine_entry;
        input integer index;
        real angle;
        begin
            angle = 2.0 * 3.14159265358979323846 * (index + 0.5) / 4096.0;
            sine_entry = $rtoi(131071.0 * $sin(angle) + 0.5);
        end
    endfunction

    function signed [63:0] sine_of;
        input [11:0] t;
        begin
            case (t[11:10])
                2'd0: sine_of = sine_entry(t[9:0]);
                2'd1: sine_of = sine_entry(1023 - t[9:0]);
                2'd2: sine_of = -sine_entry(t[9:0]);
                default: sine_of = -sine_entry(1023 - t[9:0]);
            endcase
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

    // REFERENCE
    task reference;
        input [5:0] mask;
        integer i, j, k, m, n, offset, count;
        integer member [0:5];
        reg signed [63:0] sum_re, sum_im, sum, cosine, sine;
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
                    sum_re = sum_re + pm_re[active_bank][offset+i*n+m] * u_re[member[m]]
                                    - pm_im[active_bank][offset+i*n+m] * u_im[member[m]];
                    sum_im = sum_im + pm_re[active_bank][offset+i*n+m] * u_im[member[m]]
                                    + pm_im[active_bank][offset+i*n+m] * u_re[member[m]];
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
            sine   = sine_of(phase_index);
            cosine = sine_of(phase_index + 12'd1024);
            for (k = 0; k < 6; k = k + 1) begin
                sum = a_re[k] * cosine - a_im[k] * sine;
                expect_negative[k] = sum < 0;
                expect_zero[k]     = sum == 0;
                if (sum >= 64'sd68719476736 || sum < -64'sd68719476736)
                    wide_currents = wide_currents + 1;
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
            for (i = 0; i < 672; i = i + 1) begin
                pm_re[bank][i] = random_value(18, scale);
                pm_im[bank][i] = random_value(18, scale);
                @(posedge clk);
                coef_we <= 1'b0;
                pm_we   <= 1'b1;
                pm_addr <= i;
                pm_data <= {pm_re[bank][i], pm_im[bank][i]};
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

    // STEP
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
            phase_index = $random(seed);
            port_shift  = (mask == 6'b011010) ? 5'd0 : 6 + $unsigned($random(seed)) % 22;
            saturated      = 0;
            w_saturated    = 0;
            u_saturated    = 0;
            a_saturated    = 0;
            arcing_nonzero = 0;
            wide_currents  = 0;
            if (flip)
                active_bank = 1 - active_bank;
            reference(mask);
            pairs_seen = 0;
            poles_seen = 0;
            @(posedge clk);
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
            $display("step mask %b S %0d Sp %0d: V bus cycles %0d to %0d, pole signs at %0d, saturated V %0d W %0d U %0d A %0d, %0d arcing currents, %0d beyond 37 bits, errors %0d",
                     mask, solve_shift, port_shift, first_vbus, last_vbus, pole_cycle, saturated,
                     w_saturated, u_saturated, a_saturated, arcing_nonzero, wide_currents, errors);
        end
    endtask

    integer k, s;
    reg [5:0] mask_plan [0:7];
    initial begin
        seed = SEED;
        errors = 0;
        active_bank = 0;
        for (e = 0; e < 4; e = e + 1)
            pinj_data[e] = 64'd0;
        for (k = 0; k < 6; k = k + 1) begin
            // Pole 0 starts at the last node, one of the last rows to drain.
            pole_p[k] = (k == 0) ? NODES - 1 : $unsigned($random(seed)) % NODES;
            pole_q[k] = (k % 3 == 2) ? 7'd127 : $unsigned($random(seed)) % NODES;
            pole_nodes[14*k +: 14] = {pole_q[k], pole_p[k]};
        end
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

        if (errors == 0)
            $display("PASS tb_solver_datapath LANES=%0d NODES=%0d", LANES, NODES);
        else
            $display("FAIL tb_solver_datapath LANES=%0d NODES=%0d: %0d errors", LANES, NODES, errors);
        $finish;
    end

endmodule
