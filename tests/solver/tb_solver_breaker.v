// Self-checking testbench of the breaker logic with driven pole currents.
`timescale 1ns / 1ps
module tb_solver_breaker;

    localparam STEP = 1875;

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    reg         run = 1'b0;
    reg         step_tick = 1'b0;
    reg  [10:0] step_cycle = 11'd0;
    reg  [31:0] step_number = 32'd0;
    reg  [31:0] din_level = 32'd0;
    wire        load_req, load_abort, bank_flip;
    wire [5:0]  load_slot;
    wire [3:0]  load_poleset;
    reg         load_busy = 1'b0, load_done = 1'b0, standby_valid = 1'b0;
    reg  [5:0]  standby_slot = 6'd0;
    wire [5:0]  arc_mask;
    wire [83:0] pole_nodes;
    wire [5:0]  port_shift;
    reg         pole_valid = 1'b0;
    reg  [5:0]  pole_negative = 6'd0;
    wire [31:0] pole_zero;
    wire [11:0] pole_tails;
    wire [5:0]  tail_start;
    wire        tail_clear;
    reg  [5:0]  tail_running = 6'd0, tail_ended = 6'd0;
    wire [31:0] breaker_state;
    wire [5:0]  active_slot, arcing_set;
    wire [15:0] breaker_events, late_zero_count;
    wire        case_running;
    wire        config_fault;
    reg         reg_req = 1'b0, reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    solver_breaker dut (
        .clk(clk), .rst(rst), .run(run), .step_tick(step_tick), .step_cycle(step_cycle),
        .step_number(step_number), .din_level(din_level),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset),
        .load_abort(load_abort), .load_busy(load_busy), .load_done(load_done),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flip(bank_flip),
        .arc_mask(arc_mask), .pole_nodes(pole_nodes), .port_shift(port_shift),
        .pole_valid(pole_valid), .pole_negative(pole_negative), .pole_zero(pole_zero),
        .pole_tails(pole_tails), .tail_start(tail_start), .tail_clear(tail_clear),
        .tail_running(tail_running), .tail_ended(tail_ended),
        .breaker_state(breaker_state), .active_slot(active_slot), .arcing_set(arcing_set),
        .breaker_events(breaker_events), .late_zero_count(late_zero_count),
        .case_running(case_running), .config_fault(config_fault),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    integer errors = 0;
    task check;
        input condition;
        input [8*64-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s (step %0d)", what, step_number);
            end
        end
    endtask

    reg [31:0] read_value;
    task register_write;
        input [15:0] address;
        input [31:0] value;
        begin
            @(posedge clk);
            reg_req <= 1'b1; reg_write <= 1'b1; reg_addr <= address; reg_wdata <= value;
            @(posedge clk);
            reg_req <= 1'b0;
            while (!reg_ack) @(posedge clk);
        end
    endtask
    task register_read;
        input [15:0] address;
        begin
            @(posedge clk);
            reg_req <= 1'b1; reg_write <= 1'b0; reg_addr <= address;
            @(posedge clk);
            reg_req <= 1'b0;
            while (!reg_ack) @(posedge clk);
            read_value = reg_rdata;
        end
    endtask

    // LOADER STAND-IN
    // A load is complete load_delay cycles after its request.
    integer load_timer = 0, loads = 0, aborts = 0, flips = 0;
    integer load_delay = 2500;
    reg [5:0] last_slot;
    always @(posedge clk) begin
        load_done <= 1'b0;
        if (load_abort) begin
            load_busy <= 1'b0; standby_valid <= 1'b0; load_timer = 0; aborts = aborts + 1;
        end
        if (load_req) begin
            check(!load_busy, "request while busy");
            load_busy <= 1'b1; standby_valid <= 1'b0; standby_slot <= load_slot;
            load_timer = load_delay; loads = loads + 1; last_slot = load_slot;
        end else if (load_timer > 0) begin
            load_timer = load_timer - 1;
            if (load_timer == 0) begin
                load_busy <= 1'b0; load_done <= 1'b1; standby_valid <= 1'b1;
            end
        end
        if (bank_flip) begin
            check(standby_valid, "flip without a complete standby");
            standby_valid <= 1'b0;
            flips = flips + 1;
        end
    end

    // CASE_RUNNING
    // The output has a register of its own and must equal the OR of a
    // started and a loading case in every cycle.
    always @(posedge clk)
        if (!rst && case_running !== (dut.case_started || dut.case_loading))
            check(1'b0, "case_running differs from case_started or case_loading");

    // POLE CURRENT SCRIPT
    // Sign of each position's current per step, + for positive, - for
    // negative and 0 for exactly zero, which counts as positive.
    reg [8*6-1:0] script [0:63];
    integer n;
    initial for (n = 0; n < 64; n = n + 1) script[n] = "++++++";

    // STEPS
    // The pole zero flags must rise together ten cycles after pole_valid
    // and stay through the next tick cycle. zero_at keeps each step's flags.
    localparam POLE_VALID = 1400;
    localparam ZERO_RISE  = POLE_VALID + 10;
    reg [5:0]  mask_at [0:63];
    reg [31:0] zero_at [0:63];
    reg [5:0]  tail_at [0:63];
    reg [11:0] tails_at [0:63];
    reg [31:0] status_at [0:63];
    reg [5:0]  slot_at [0:63], set_at [0:63];
    integer run_started = 0;
    integer zero_errors = 0;
    // The compensation unit takes the next arcing set at step cycle 1,776.
    integer mask_late = 0, mask_last_change = 0;
    reg [5:0] mask_seen;
    task run_steps;
        input integer count;
        integer s, c, k;
        reg [7:0] symbol;
        begin
            for (s = 0; s < count; s = s + 1) begin
                @(posedge clk);
                step_tick  <= 1'b1;
                step_cycle <= 11'd0;
                step_number <= step_number + (run_started ? 32'd1 : 32'd0);
                run_started = 1;
                for (c = 1; c < STEP; c = c + 1) begin
                    @(posedge clk);
                    step_tick  <= 1'b0;
                    step_cycle <= c;
                    if (c == 2) begin
                        mask_at[step_number] = arc_mask;
                        status_at[step_number] = breaker_state;
                        slot_at[step_number] = active_slot;
                        set_at[step_number] = arcing_set;
                        tails_at[step_number] = pole_tails;
                    end
                    // Values read here are those of step cycle c - 1.
                    if (c == ZERO_RISE + 1) begin
                        zero_at[step_number] = pole_zero;
                        tail_at[step_number] = tail_start;
                    end
                    if ((c == 1 && step_number > 0 && pole_zero != zero_at[step_number - 1]) ||
                        (c > 1 && c <= ZERO_RISE && pole_zero != 32'd0) ||
                        (c > ZERO_RISE + 1 && pole_zero != zero_at[step_number])) begin
                        if (zero_errors < 4)
                            $display("FAIL pole_zero %h at step %0d cycle %0d", pole_zero, step_number, c);
                        zero_errors = zero_errors + 1;
                    end
                    if ((c == 1 && step_number > 0 && tail_start != tail_at[step_number - 1]) ||
                        (c > 1 && c <= ZERO_RISE && tail_start != 6'd0) ||
                        (c > ZERO_RISE + 1 && tail_start != tail_at[step_number])) begin
                        if (zero_errors < 4)
                            $display("FAIL tail_start %b at step %0d cycle %0d", tail_start, step_number, c);
                        zero_errors = zero_errors + 1;
                    end
                    if (c > 1 && arc_mask !== mask_seen && c - 1 > mask_last_change)
                        mask_last_change = c - 1;
                    if (c > 1776 && arc_mask !== mask_seen)
                        mask_late = mask_late + 1;
                    mask_seen = arc_mask;
                    pole_valid <= c == POLE_VALID;
                    if (c == POLE_VALID)
                        for (k = 0; k < 6; k = k + 1) begin
                            symbol = script[step_number][8*(5-k) +: 8];
                            pole_negative[k] <= symbol == "-";
                        end
                end
            end
        end
    endtask

    // REGISTERED DECISION TESTS
    // The breaker logic reads its registered wanted pattern and flip tests
    // one or two cycles after the contacts change. These must equal the
    // live values wherever they are used.
    integer stale = 0;
    always @(posedge clk)
        if (!rst && (dut.compare_go || dut.state == 4'd1 || dut.state == 4'd5 ||
                     dut.state == 4'd7 || dut.state == 4'd8) &&
            (dut.wanted_q != dut.wanted ||
             dut.tag_is_wanted != (dut.tag_pattern == dut.wanted) ||
             dut.active_is_wanted != (dut.active_pattern == dut.wanted) ||
             (dut.state == 4'd7 && dut.parted_total != dut.parted_count) ||
             (dut.state == 4'd1 && !dut.event_wait &&
              dut.event_hit != (dut.event_valid[dut.event_pointer] &&
                                dut.event_step[dut.event_pointer] == dut.step_number + 32'd1)) ||
             dut.flip_pattern_ok != (dut.useful(dut.tag_pattern, dut.active_pattern, dut.target, 1'b1) &&
                                     (dut.tag_pattern & dut.open_mask) == 16'd0 &&
                                     ((dut.active_pattern & ~dut.closed_mask) != 16'd0 ||
                                      (~dut.active_pattern & dut.closed_mask & dut.idle_mask) != 16'd0)))) begin
            if (stale < 4)
                $display("FAIL registered decision test stale in state %0d", dut.state);
            stale = stale + 1;
        end

    integer k;
    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // TABLES
        // Breakers 0 and 1, closed at start, both tripped from inputs 0 and 1
        // with an opening time of 6 steps. One pole set covers all six poles.
        register_write(16'h1300, {4'b1111, 15'd0, 5'd0, 3'd0, 5'd0});
        register_write(16'h1301, {16'd6, 16'd6});
        register_write(16'h1302, {4'b1111, 15'd0, 5'd1, 3'd0, 5'd1});
        register_write(16'h1303, {16'd6, 16'd6});
        for (k = 0; k < 4; k = k + 1) begin
            register_write(16'h1100 + 4*k, {1'b1, 3'd0, 4'd2, 2'd0, k[5:0] + 6'd10, 14'd0, k[1:0]});
            register_write(16'h1101 + 4*k, {2'd0, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0});
            register_write(16'h1102 + 4*k, {26'd0, 6'd5});
        end
        // Pole k has its tail flags set as the two low bits of k + 1.
        for (k = 0; k < 6; k = k + 1)
            register_write(16'h1200 + k, {k[1:0] + 2'd1, 7'd127, k[6:0] + 7'd1});
        register_write(16'h1008, 32'd2);
        // PORT_SHIFT keeps bits 5:0.
        register_write(16'h1003, 32'hFFFF_FFE9);
        register_read(16'h1003);
        check(read_value == 32'd41 && port_shift == 6'd41, "PORT_SHIFT not 6 bits");
        check(!case_running, "case_running before START");
        register_write(16'h1007, 32'd1);
        run <= 1'b1;

        // START
        run_steps(4);
        check(flips == 1 && last_slot == 13, "initial state not flipped in");
        register_read(16'h1006);
        check(read_value[0], "case not started");

        // TWO BREAKERS WITHIN ONE LOAD TIME
        // Breaker 0 is commanded for step 5 and breaker 1 for step 6, so
        // they part at steps 11 and 12, within one load time. One state
        // with both open is loaded and flips in at step 11, where breaker
        // 1 is still closed and is held by compensation.
        din_level[0] <= 1'b1;
        run_steps(1);
        din_level[1] <= 1'b1;
        script[11] = "+-+---";
        script[12] = "0+-+-+";
        script[13] = "-++0--";
        script[14] = "+++-0+";
        run_steps(14);

        check(mask_at[10] == 6'b000000, "step 10 set");
        check(mask_at[11] == 6'b111111, "step 11 set, both breakers held");
        check(mask_at[12] == 6'b111111, "step 12 set, first parted step only records");
        check(mask_at[13] == 6'b111001, "step 13 set, poles 1 and 2 opened, closed-contact signs ignored");
        check(mask_at[14] == 6'b011000, "step 14 set, poles 0 and 5 opened, zero after positive kept");
        check(mask_at[15] == 6'b000000, "step 15 set, poles 3 and 4 opened, zero after negative taken");
        check(zero_at[10] == 32'd0 && zero_at[11] == 32'd0, "pole_zero before the first change");
        check(zero_at[12] == 32'h06, "pole_zero of step 12, poles 1 and 2");
        check(zero_at[13] == 32'h21, "pole_zero of step 13, poles 0 and 5");
        check(zero_at[14] == 32'h18, "pole_zero of step 14, poles 3 and 4");
        check(zero_at[15] == 32'd0 && zero_at[16] == 32'd0, "pole_zero after the last change");
        check(tail_at[11] == 6'd0 && tail_at[12] == 6'b000110 && tail_at[13] == 6'b100001 &&
              tail_at[14] == 6'b011000 && tail_at[15] == 6'd0, "tail_start by position");
        check(tails_at[11] == 12'b10_01_00_11_10_01 && tails_at[12] == tails_at[11],
              "tail flags of the positions");
        check(slot_at[10] == 6'd13 && slot_at[11] == 6'd10, "active_slot at the flip");
        check(set_at[13] == mask_at[13] && set_at[14] == mask_at[14], "arcing_set");
        check(status_at[10] == 32'h0000_0003 && status_at[11] == 32'h0001_0002 &&
              status_at[12] == 32'h0003_0000 && status_at[14] == 32'h0002_0000 &&
              status_at[15] == 32'h0000_0000, "breaker_state while the poles arc");
        check(last_slot == 10, "both-open state not loaded");
        check(flips == 2, "flip count");
        register_read(16'h1009);
        check(read_value[1:0] == 2'b00, "breakers not open");
        register_read(16'h1005);
        check(read_value == 32'd0, "conduct-on counted with the state resident");
        for (k = 9; k < 19; k = k + 1)
            $display("step %0d arcing set %b", k, mask_at[k]);
        $display("loads %0d aborts %0d flips %0d", loads, aborts, flips);

        // MADE CLOSE HELD BY COMPENSATION
        // Breaker 0 makes at step 27 and is held until its closed state
        // flips in at step 29.
        din_level <= 32'd0;
        run_steps(1);
        din_level[0] <= 1'b1;
        run_steps(10);
        $display("close: arcing sets %b %b %b %b %b %b", mask_at[25], mask_at[26], mask_at[27], mask_at[28], mask_at[29], mask_at[30]);
        check(mask_at[26] == 6'b000000, "held before the make");
        check(mask_at[27] == 6'b000111 && mask_at[28] == 6'b000111,
              "made close not held by compensation");
        check(mask_at[29] == 6'b000000, "made close still held after its flip");
        register_read(16'h100A);
        check(read_value[1:0] == 2'b01, "closed state not active");

        // CONDUCT-ON
        // The open state of a second trip loads for 16 steps, so the contacts
        // part at step 38 with the closed state still active. The poles
        // conduct on, are held after the flip at step 49 and open at a zero
        // current.
        load_delay = 30000;
        din_level[0] <= 1'b0;
        run_steps(1);
        din_level[0] <= 1'b1;
        for (k = 40; k < 64; k = k + 1)
            script[k] = k % 2 ? "+++---" : "---+++";
        run_steps(20);
        register_read(16'h1005);
        check(read_value == 32'd1, "conduct-on not counted");
        check(late_zero_count == 16'd1, "late_zero_count");
        for (k = 30; k < 56; k = k + 1)
            if (mask_at[k] != 6'd0)
                $display("conduct-on: step %0d arcing set %b", k, mask_at[k]);
        check(mask_at[38] == 6'b000000, "poles compensated before their state is resident");
        check(mask_at[49] == 6'b000111 && mask_at[50] == 6'b000111 && mask_at[51] == 6'b000000,
              "poles not held after the late flip");
        check(zero_at[49] == 32'd0 && zero_at[50] == 32'h07, "pole_zero after the late flip");
        register_read(16'h1009);
        check(read_value[0] == 1'b0, "breaker 0 not open after the conduct-on");

        // HOST STOP IN MID-LOAD
        // Breaker 1 makes at step 57 and its closed state is loading when the
        // host clears RUN. The load is dropped, asked for again at step 58
        // and flips in at step 61.
        load_delay = 2500;
        din_level[1] <= 1'b1;
        run_steps(7);
        check(load_busy, "no load in progress at the stop");
        k = aborts;
        n = loads;
        run <= 1'b0;
        repeat (20) @(posedge clk);
        check(aborts == k + 1 && !standby_valid, "stop did not drop the load");
        run <= 1'b1;
        run_steps(6);
        register_read(16'h100A);
        check(read_value[1:0] == 2'b10, "closed state not active after the stop");
        register_read(16'h1009);
        check(read_value[1:0] == 2'b10, "contacts not closed after the stop");
        check(loads == n + 1, "load not asked for again after the stop");

        // TAILS
        // Bits 5:0 follow tail_running, and the early ends count to 255.
        tail_running <= 6'b101010;
        @(posedge clk);
        tail_ended <= 6'b000101;
        @(posedge clk);
        tail_ended <= 6'd0;
        register_read(16'h100D);
        check(read_value == 32'h0000_022A, "TAILS after two early ends");
        for (k = 0; k < 43; k = k + 1) begin
            @(posedge clk);
            tail_ended <= 6'b111111;
        end
        @(posedge clk);
        tail_ended <= 6'd0;
        register_read(16'h100D);
        check(read_value == 32'h0000_FF2A, "TAILS count not saturated at 255");
        k = 0;
        run <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        check(tail_clear, "tail_clear low with RUN clear");
        run <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        check(!tail_clear, "tail_clear high with RUN set");

        // CAPTURE STATUS
        // Four partings and one make, and the case runs from START to END.
        register_read(16'h100B);
        check(read_value == 32'd5, "BREAKER_EVENTS");
        run_steps(1);
        check(breaker_events == 16'd5, "breaker_events");
        check(case_running, "case_running low in a case");
        register_write(16'h1007, 32'd2);
        repeat (2) @(posedge clk);
        check(!case_running, "case_running high after END");
        register_read(16'h100D);
        check(read_value == 32'h0000_FF2A, "TAILS count cleared by END");
        fork
            register_write(16'h1007, 32'd1);
            begin
                @(posedge clk) #1;
                while (!dut.start_request) @(posedge clk) #1;
                check(tail_clear, "tail_clear low at START");
            end
        join
        register_read(16'h100D);
        check(read_value == 32'h0000_002A, "TAILS count not cleared by START");
        register_write(16'h1007, 32'd2);
        check(zero_errors == 0, "pole_zero outside its window");
        check(mask_late == 0, "arcing set changed after step cycle 1,775");
        $display("last arcing set change at step cycle %0d", mask_last_change);
        check(stale == 0, "registered decision tests");

        if (errors == 0)
            $display("PASS tb_solver_breaker");
        else
            $display("FAIL tb_solver_breaker: %0d errors", errors);
        $finish;
    end

endmodule
