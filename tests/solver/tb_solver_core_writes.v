// Self-checking testbench of host writes that reach the solver core while its steps run.
`timescale 1ns / 1ps
module tb_solver_core_writes;

    // 0: START in the wait for the initial state and in a running case
    // 1: RUN cleared in the wait, with the initial load in progress
    // 2: PHASE_STEP written while RUN is set
    // 3: RUN cleared between a decision that flips and its tick
    // 4: as 3 with both breakers parting, over a grid of request cycles and
    //    restart delays, with the arcing set of every step after RUN
    parameter SCENARIO = 0;

    // Grid of scenario 4: the clearing request in core cycles FIRST to 1,873
    // (FIRST 0 starts where RUN first meets the decided flip), the setting
    // request 1 to 10 cycles after the clearing one's acknowledge.
    parameter FIRST        = 0;
    parameter STRIDE       = 1;
    parameter DELAY_STRIDE = 1;

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    wire [31:0] dout;
    wire        step_tick, sample_strobe, step_wait, outputs_safe;
    wire [10:0] step_cycle;
    wire [31:0] step_number, step_phase, phase_step, phase_sample;
    wire [4:0]  sample_index;
    wire        pinj_rd;
    wire [6:0]  pinj_addr;
    wire        load_req, load_abort, bank_flip, bank_flipped;
    wire [5:0]  load_slot;
    wire [3:0]  load_poleset;
    reg         load_busy = 1'b0, load_done = 1'b0, standby_valid = 1'b0;
    reg  [5:0]  standby_slot = 6'd0;
    wire        vbus_valid;
    wire [6:0]  vbus_node;
    wire [35:0] vbus_v0, vbus_v1;
    wire        fault_latched;
    wire [31:0] pole_zero, breaker_state;
    wire [5:0]  active_slot, arcing_set;
    wire [15:0] fault_flags, breaker_events, late_zero_count;
    wire        case_running;
    reg         reg_req = 1'b0, reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    solver_core #(.LANES(2), .NODES(20), .PPS_PERIOD(18750), .PPS_WINDOW(500)) dut (
        .clk(clk), .rst(rst), .pps(1'b0), .din(32'd0), .dout(dout),
        .step_tick(step_tick), .step_cycle(step_cycle), .step_number(step_number),
        .step_phase(step_phase), .step_wait(step_wait), .phase_step(phase_step),
        .phase_sample(phase_sample), .sample_strobe(sample_strobe), .sample_index(sample_index),
        .engine_done(4'hF),
        .pinj_rd(pinj_rd), .pinj_addr(pinj_addr),
        .pinj_data0(64'd0), .pinj_data1(64'd0), .pinj_data2(64'd0), .pinj_data3(64'd0),
        .dut_we(1'b0), .dut_channel(4'd0), .dut_current(64'd0),
        .coef_we(1'b0), .coef_lane(4'd0), .coef_addr(11'd0), .coef_data(36'd0),
        .pm_we(1'b0), .pm_addr(11'd0), .pm_data(36'd0),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset),
        .load_abort(load_abort), .load_busy(load_busy), .load_done(load_done), .load_error(1'b0),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flip(bank_flip),
        .bank_flipped(bank_flipped),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node), .vbus_v0(vbus_v0), .vbus_v1(vbus_v1),
        .rx_link_up(1'b1), .hb_ok(2'b11), .phy_link_up(1'b1), .host_activity(1'b0),
        .pll_locked(1'b1), .fault_latched(fault_latched), .outputs_safe(outputs_safe),
        .pole_zero(pole_zero), .breaker_state(breaker_state), .active_slot(active_slot),
        .arcing_set(arcing_set), .fault_flags(fault_flags), .breaker_events(breaker_events),
        .late_zero_count(late_zero_count), .case_running(case_running),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack)
    );

    integer errors = 0;
    task check;
        input condition;
        input [8*72-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    // REGISTER BUS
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

    task at_cycle;
        input integer c;
        begin
            @(posedge clk);
            while (step_cycle != c) @(posedge clk);
        end
    endtask
    task next_step;
        begin
            @(posedge clk);
            while (!step_tick) @(posedge clk);
        end
    endtask

    // POLE SIGNS
    // The stand-in loader writes no matrices, so the pole signs are forced
    // to change in every step, which lets a parted pole interrupt in the
    // step after it parts.
    reg [5:0] sign_word = 6'd0;
    always @(posedge clk)
        if (dut.pole_valid)
            sign_word <= ~sign_word;
    initial force dut.pole_negative = sign_word;

    // LOADER STAND-IN
    // The matrix loader's request rules: a request is taken only while
    // load_busy is low, load_busy is also high in the cycle after an abort,
    // and an abort or a flip acts a cycle after it arrives. A load is
    // complete next_delay cycles after its request.
    integer load_timer = 0, loads = 0, aborts = 0, flips = 0, next_delay = 200, ignored = 0;
    reg       abort_seen = 1'b0, flip_seen = 1'b0;
    reg [5:0] flipped_slot = 6'd0;
    always @(posedge clk) begin
        load_done  <= 1'b0;
        abort_seen <= load_abort;
        flip_seen  <= bank_flipped;
        if (abort_seen) begin
            standby_valid <= 1'b0;
            load_timer = 0;
            aborts = aborts + 1;
        end
        if (flip_seen)
            standby_valid <= 1'b0;
        if (load_req && load_busy)
            ignored = ignored + 1;
        if (load_req && !load_busy) begin
            standby_valid <= 1'b0;
            standby_slot  <= load_slot;
            load_timer = next_delay;
            loads = loads + 1;
        end else if (load_timer > 0) begin
            load_timer = load_timer - 1;
            if (load_timer == 0) begin
                load_done     <= 1'b1;
                standby_valid <= 1'b1;
            end
        end
        load_busy <= load_abort || load_timer > 0;
        if (bank_flip) begin
            check(standby_valid, "flip without a complete standby");
            flips = flips + 1;
            flipped_slot = standby_slot;
        end
    end

    // LOAD MONITORS
    // counting is set from the first cycle in which the breaker logic can
    // act on the request under test, and hold_loads from the first cycle
    // in which RUN is clear to it, until the first decision after RUN is
    // set again.
    integer collisions = 0, held_requests = 0, ticks = 0;
    reg     hold_loads = 1'b0, counting = 1'b0, first_seen = 1'b0;
    reg [5:0] first_slot = 6'd0;
    integer first_tick = 0, first_cycle = 0;
    always @(posedge clk)
        if (!rst) begin
            if (step_tick)
                ticks = ticks + 1;
            if (load_req && load_abort)
                collisions = collisions + 1;
            if (load_req && hold_loads)
                held_requests = held_requests + 1;
            if (step_cycle == 11'd1600)
                hold_loads <= 1'b0;
            if (load_req && counting && !first_seen) begin
                first_seen  <= 1'b1;
                first_slot  <= load_slot;
                first_tick  = ticks;
                first_cycle = step_cycle;
            end
        end

    // STOP MONITOR
    // From a stop between a decision that flips and its tick until the
    // flip after RUN: no flip while RUN is clear, none before the first
    // decision that finds the target's load complete, and every step
    // before the flip served by the active state with every pole closed.
    reg        stop_watch = 1'b0, stop_seen = 1'b0, resumed = 1'b0, flip_due = 1'b0, flip_taken = 1'b0;
    reg        tick_last = 1'b0, flip_last = 1'b0, stop_at_tick = 1'b0;
    integer    stop_flips = 0, early_flips = 0, missed_flips = 0, mask_misses = 0, status_misses = 0;
    integer    stop_slot_misses = 0, stop_status_misses = 0, stop_ticks = 0;
    reg [5:0]  prior_slot = 6'd0, target_slot = 6'd0, flip_set = 6'd0;
    reg [31:0] held_state = 32'd0;                // capture status before a tick in RUN's falling cycle
    reg [5:0]  held_slot = 6'd0, held_set = 6'd0;
    reg [15:0] held_events = 16'd0, held_late = 16'd0;
    reg [15:0] late_expected = 16'd0;
    always @(posedge clk)
        if (stop_watch) begin
            tick_last <= step_tick;
            flip_last <= bank_flip;
            if (!dut.run) begin
                stop_seen    <= 1'b1;
                stop_at_tick <= !stop_seen && step_tick;
                if (!stop_seen && step_tick) begin
                    held_state  <= breaker_state;
                    held_slot   <= active_slot;
                    held_set    <= arcing_set;
                    held_events <= breaker_events;
                    held_late   <= late_zero_count;
                end
                if (bank_flip)
                    stop_flips = stop_flips + 1;
                if (stop_at_tick && active_slot !== prior_slot)
                    stop_slot_misses = stop_slot_misses + 1;

                // Every capture output as it was before that tick
                if (stop_at_tick) begin
                    stop_ticks = stop_ticks + 1;
                    if (breaker_state !== held_state || active_slot !== held_slot || arcing_set !== held_set ||
                        breaker_events !== held_events || late_zero_count !== held_late ||
                        ^{held_state, held_slot, held_set, held_events, held_late} === 1'bx) begin
                        stop_status_misses = stop_status_misses + 1;
                        $display("FAIL status before/after: state %h/%h slot %0d/%0d arcing %h/%h events %0d/%0d late %0d/%0d",
                                 held_state, breaker_state, held_slot, active_slot, held_set, arcing_set,
                                 held_events, breaker_events, held_late, late_zero_count);
                    end
                end
            end else if (stop_seen && !flip_taken) begin
                resumed <= 1'b1;
                if (step_cycle == 11'd1600 && first_seen && standby_valid && standby_slot === target_slot)
                    flip_due <= 1'b1;
                if (!flip_due && dut.arc_mask !== 6'd0)
                    mask_misses = mask_misses + 1;
                if (bank_flip) begin
                    flip_taken <= 1'b1;
                    if (!flip_due)
                        early_flips = early_flips + 1;
                end else if (step_tick && flip_due) begin
                    missed_flips = missed_flips + 1;
                end
            end
            if (resumed && tick_last && (!flip_taken || flip_last))
                if (late_zero_count !== late_expected ||
                    (flip_last ? arcing_set !== flip_set || active_slot !== target_slot
                               : arcing_set !== 6'd0 || active_slot !== prior_slot))
                    status_misses = status_misses + 1;
        end

    // REQUESTS AT A STEP CYCLE
    // write_at puts the request on the core's bus in step cycle c and
    // returns as cycle c + 3 begins. START reaches the breaker logic and a
    // RUN write changes RUN in cycle c + 2, behind the bus copies, so c + 3
    // is the first cycle that can show their effect.
    task write_at;
        input integer    c;
        input [15:0]     address;
        input [31:0]     value;
        begin
            at_cycle(c - 1);
            reg_req <= 1'b1; reg_write <= 1'b1; reg_addr <= address; reg_wdata <= value;
            @(posedge clk);
            reg_req <= 1'b0;
            @(posedge clk);
            @(posedge clk);
        end
    endtask

    // ONE POINT
    localparam INITIAL_SLOT = 13;
    integer points = 0, failed_points = 0;
    integer collisions_before, flips_before, held_before, ignored_before, run_tick;
    reg [31:0] case_value, latch_value;
    reg [8*48-1:0] problem;

    task mark;
        begin
            collisions_before = collisions;
            flips_before      = flips;
            held_before       = held_requests;
            ignored_before    = ignored;
            counting   <= 1'b0;
            first_seen <= 1'b0;
        end
    endtask

    task judge;
        input [8*48-1:0] what;
        input integer    c;
        integer s;
        begin
            for (s = 0; s < 4 && flips == flips_before; s = s + 1)
                next_step;
            at_cycle(100);
            problem = "";
            register_read(16'h0011);
            latch_value = read_value;
            register_read(16'h1006);
            case_value = read_value;
            if (latch_value[7])
                problem = "FAULT_LATCH bit 7";
            else if (case_value[3])
                problem = "CASE bit 3";
            else if (held_requests != held_before)
                problem = "load request while RUN is clear";
            else if (collisions != collisions_before)
                problem = "load request in the cycle of an abort";
            else if (ignored != ignored_before)
                problem = "load request while the loader is busy";
            else if (!first_seen)
                problem = "no load request";
            else if (first_slot != INITIAL_SLOT)
                problem = "first request not for the initial state";
            else if (SCENARIO == 1 && (first_tick != run_tick + 1 || first_cycle < 1600))
                problem = "request not at the first decision after RUN";
            else if (flips == flips_before || flipped_slot != INITIAL_SLOT || !case_value[0])
                problem = "initial state not flipped in";
            if (problem == "") begin
                register_read(16'h100A);
                if (read_value[1:0] != 2'b11)
                    problem = "initial pattern not active";
                register_read(16'h1009);
                if (read_value[1:0] != 2'b11)
                    problem = "breakers not in their initial state";
            end
            points = points + 1;
            if (problem != "") begin
                failed_points = failed_points + 1;
                $display("FAIL %0s, core cycle %0d: %0s (FAULT_LATCH %h, CASE %h, flips %0d)", what, c,
                         problem, latch_value, case_value, flips - flips_before);
                register_write(16'h0012, 32'd1);
            end else begin
                $display("%0s, core cycle %0d: initial state flipped in, FAULT_LATCH %h, CASE %h", what, c,
                         latch_value, case_value);
            end
        end
    endtask

    // ONE STOP
    // RUN cleared by a request in core cycle c of the step whose decision
    // flips, and set again by a request pause cycles later. A pause of 12
    // is the shortest that two writes of the solver sequencer allow.
    reg [31:0] conduct_before;
    integer    cycle_count = 0, request_cycle = 0;
    reg        pause_wrong = 1'b0, point_failed = 1'b0;
    reg [8*40-1:0] point_name;
    integer    point_cycle = 0, point_pause = 0, aborts_before = 0, stop_aborts = 0;
    always @(posedge clk)
        cycle_count <= cycle_count + 1;

    task expect_that;
        input            condition;
        input [8*56-1:0] what;
        begin
            if (!condition) begin
                point_failed = 1'b1;
                $display("FAIL %0s, core cycle %0d, pause %0d: %0s", point_name, point_cycle, point_pause, what);
            end
        end
    endtask

    task stop_point;
        input [8*40-1:0] what;
        input integer    c;
        input integer    pause;
        input [5:0]      target;
        input [15:0]     pattern;
        input [5:0]      arcing;
        input integer    parted;
        integer s;
        begin
            point_name  = what;
            point_cycle = c;
            point_pause = pause;
            register_read(16'h1005);
            conduct_before = read_value;
            register_read(16'h100C);
            prior_slot    = read_value[5:0];
            target_slot   = target;
            flip_set      = arcing;
            late_expected = conduct_before + parted;
            stop_flips = 0; early_flips = 0; missed_flips = 0; mask_misses = 0; status_misses = 0;
            stop_slot_misses = 0; stop_status_misses = 0; stop_ticks = 0;
            stop_seen  <= 1'b0;
            resumed    <= 1'b0;
            flip_due   <= 1'b0;
            flip_taken <= 1'b0;
            stop_watch <= 1'b1;
            mark;
            pause_wrong  = 1'b0;
            point_failed = 1'b0;
            aborts_before = aborts;
            write_at(c, 16'h0002, 32'd0);
            request_cycle = cycle_count - 2;
            hold_loads <= 1'b1;
            if (pause > 100) begin
                repeat (40) @(posedge clk);
                register_read(16'h1004);
                pause_wrong = read_value[5:0] !== 6'd0;
                register_read(16'h1005);
                pause_wrong = pause_wrong || read_value !== conduct_before + parted;
                register_read(16'h1006);
                pause_wrong = pause_wrong || read_value[2] !== 1'b0;
            end
            while (cycle_count != request_cycle + pause - 1)
                @(posedge clk);
            stop_aborts = aborts - aborts_before;
            reg_req <= 1'b1; reg_write <= 1'b1; reg_addr <= 16'h0002; reg_wdata <= 32'd1;
            counting <= 1'b1;
            run_tick = ticks;
            @(posedge clk);
            reg_req <= 1'b0;
            for (s = 0; s < 5 && !flip_taken; s = s + 1)
                next_step;
            at_cycle(100);
            stop_watch <= 1'b0;
            register_read(16'h0011);
            latch_value = read_value;
            register_read(16'h1006);
            case_value = read_value;
            expect_that(stop_flips == 0, "no flip while RUN is clear");
            expect_that(stop_aborts == 1 && aborts == aborts_before + 1, "one load_abort, while RUN is clear");
            expect_that(early_flips == 0, "no flip at the first tick after RUN or before the load");
            expect_that(stop_slot_misses == 0, "active slot taken at a tick in RUN's falling cycle");
            expect_that(stop_ticks == (c == 1873), "RUN clear from the tick's own cycle only at 1,873");
            expect_that(stop_status_misses == 0, "capture status held at a tick in RUN's falling cycle");
            expect_that(missed_flips == 0 && flip_taken, "flip once the load is complete");
            expect_that(latch_value[7] === 1'b0, "FAULT_LATCH bit 7 clear");
            expect_that(held_requests == held_before, "no load request before the first decision");
            expect_that(collisions == collisions_before, "no load request in the cycle of an abort");
            expect_that(first_seen && first_tick == run_tick + 1 && first_cycle >= 1600,
                        "load asked for by the first decision after RUN");
            expect_that(first_slot === target, "first load asked for the target");
            expect_that(mask_misses == 0, "arc mask of the active state from RUN");
            expect_that(status_misses == 0, "capture status of each step to the flip");
            expect_that(!pause_wrong, "ARCING, CONDUCT_ON and CASE in the pause");
            expect_that(case_value[0] === 1'b1 && case_value[1] === 1'b0 && case_value[3] === 1'b0,
                        "CASE after the flip");
            register_read(16'h1005);
            expect_that(read_value === conduct_before + parted, "CONDUCT_ON after the flip");
            register_read(16'h100C);
            expect_that(read_value[5:0] === target, "ACTIVE_SLOT after the flip");
            register_read(16'h100A);
            expect_that(read_value[15:0] === pattern, "active pattern after the flip");
            points = points + 1;
            if (point_failed) begin
                failed_points = failed_points + 1;
                register_write(16'h0012, 32'd1);
            end else begin
                $display("%0s, core cycle %0d, pause %0d: target flipped in once its load was complete",
                         what, c, pause);
            end
        end
    endtask

    // MAP
    // Pattern e in slot 10 + e, with the poles of its open breakers. The
    // entries are written in ascending or descending pattern order, which
    // puts the initial pattern at entry 3 or entry 0.
    task map_write;
        input integer e;
        input integer pattern;
        begin
            register_write(16'h1100 + 4*e, {1'b1, 7'd0, 2'd0, pattern[5:0] + 6'd10, 14'd0, pattern[1:0]});
            case (pattern)
                0: register_write(16'h1101 + 4*e, {2'd0, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0});
                1: register_write(16'h1101 + 4*e, {2'd0, 6'd63, 6'd63, 6'd5, 6'd4, 6'd3});
                2: register_write(16'h1101 + 4*e, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
                default: register_write(16'h1101 + 4*e, {2'd0, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63});
            endcase
            register_write(16'h1102 + 4*e, {26'd0, pattern == 0 ? 6'd5 : 6'd63});
        end
    endtask
    task map_order;
        input descending;
        integer e;
        begin
            for (e = 0; e < 4; e = e + 1)
                map_write(e, descending ? 3 - e : e);
        end
    endtask

    // A wait whose initial load is still in progress at the next decision
    task wait_in_progress;
        begin
            next_delay = 3000;
            at_cycle(100);
            register_write(16'h1007, 32'd1);
            next_step;
            check(load_busy, "initial load not in progress");
            next_delay = 200;
        end
    endtask

    integer k, n;
    reg [31:0] expected, present, theta_next;
    integer phase_checks = 0, phase_errors = 0, next_checks = 0, next_errors = 0, check_from = 0;
    reg     phase_on = 1'b0;

    // PHASE MONITOR
    // From the tick of step check_from on, step_phase must be n times the
    // present PHASE_STEP in every cycle, and the compensation unit's
    // theta_(n+1), formed at the tick, must be (n + 1) times it.
    always @(posedge clk)
        if (phase_on && step_number >= check_from && dut.run) begin
            expected = step_number * present;
            phase_checks = phase_checks + 1;
            if (step_phase !== expected) begin
                if (phase_errors < 4)
                    $display("FAIL step %0d cycle %0d step_phase %0d, expected %0d", step_number, step_cycle,
                             step_phase, expected);
                phase_errors = phase_errors + 1;
            end
            if (step_cycle == 11'd10) begin
                theta_next = (step_number + 32'd1) * present;
                next_checks = next_checks + 1;
                if (dut.datapath.comp.next_phase !== theta_next[31:3]) begin
                    if (next_errors < 4)
                        $display("FAIL step %0d theta_(n+1) %0d, expected %0d", step_number,
                                 {dut.datapath.comp.next_phase, 3'd0}, {theta_next[31:3], 3'd0});
                    next_errors = next_errors + 1;
                end
            end
        end

    // ARCING SET MONITOR
    // The compensation unit's set must equal the capture status in every
    // cycle of a step. From a stop until the flip after RUN, the capture
    // status of every step and each ARCING read must give that step's set,
    // 0 before the flip and 0x3F from its tick, and 0 while RUN is clear.
    // RUN must fall with the flip decided, and the flip after RUN is due at
    // the tick after the first decision that finds the load asked for
    // after RUN complete and at least LOAD_STEPS ticks old. The stop leaves
    // both breakers parted without a flip to a state with them open, so
    // late_zero_count from the first tick after RUN to the flip, and
    // CONDUCT_ON after it, must be two more than before the decision.
    localparam G_STOP_FLIP = 0, G_FIRST_TICK = 1, G_ABORT_STOP = 2, G_STATUS = 3, G_FLIP_STATUS = 4,
               G_READ = 5, G_COMP = 6, G_FLIP = 7, G_SLOT = 8, G_FAULT = 9, G_ABORT_RUN = 10,
               G_DECIDED = 11, G_FLIP_NEXT = 12, G_FLIP_EARLY = 13, G_FLIP_LATE = 14, G_CONDUCT = 15,
               G_CONDUCT_READ = 16, G_CHECKS = 17;
    localparam GRID_PARTED = 2;
    localparam GRID_LOAD_STEPS = 2;
    integer    flip_decided = 0;                 // core cycle of the reference run's flip decision
    wire [5:0] comp_set = dut.datapath.comp.arc_set;
    reg  [G_CHECKS-1:0] grid_missed = 0;
    integer grid_misses [0:G_CHECKS-1];
    integer miss_first [0:G_CHECKS-1], miss_last [0:G_CHECKS-1];   // request cycles of the misses
    integer miss_delay [0:G_CHECKS-1];                              // longest delay of a miss
    reg        grid_on = 1'b0, grid_watch = 1'b0, grid_stopped = 1'b0, grid_flipped = 1'b0;
    reg        grid_done = 1'b0;                 // the flip step has ended
    reg        stepping = 1'b0, grid_tick_last = 1'b0, grid_flip_last = 1'b0;
    reg        grid_run_tick = 1'b0;             // the last tick came with RUN set
    reg [31:0] grid_conduct = 32'd0;             // CONDUCT_ON before the decision
    reg        read_open = 1'b0, read_known = 1'b0, step_known = 1'b0;
    reg [5:0]  read_expect = 6'd0, step_expect = 6'd0;
    integer    grid_ticks = 0, grid_aborts = 0, grid_reads = 0, comp_checks = 0, comp_reports = 0;
    integer    read_reports = 0;
    localparam OPEN_SLOT = 10, FLIP_SET = 6'h3F;
    reg        grid_requested = 1'b0, grid_flip_due = 1'b0;
    integer    request_ticks = 0;                // ticks since the load asked for after RUN

    function [8*60-1:0] grid_name;
        input integer n;
        case (n)
            G_STOP_FLIP:   grid_name = "no flip while RUN is clear";
            G_FIRST_TICK:  grid_name = "no flip at the first tick after RUN";
            G_ABORT_STOP:  grid_name = "one load_abort while RUN is clear";
            G_ABORT_RUN:   grid_name = "no load_abort from RUN to the flip";
            G_DECIDED:     grid_name = "RUN falls between the reference flip decision and the tick";
            G_FLIP_NEXT:   grid_name = "flip_next set in the cycle RUN falls";
            G_FLIP_EARLY:  grid_name = "no flip before the decision that finds the load complete";
            G_FLIP_LATE:   grid_name = "flip at the tick after that decision";
            G_STATUS:      grid_name = "capture arcing_set 0 in each step before the flip";
            G_FLIP_STATUS: grid_name = "capture arcing_set 0x3F at the flip";
            G_READ:        grid_name = "ARCING gives the present step's set";
            G_COMP:        grid_name = "compensation set equals the capture status";
            G_FLIP:        grid_name = "all-open state flipped in after RUN";
            G_SLOT:        grid_name = "active slot before and at the flip";
            G_FAULT:       grid_name = "FAULT_LATCH bit 7 clear";
            G_CONDUCT:     grid_name = "late_zero_count from the first tick after RUN to the flip";
            G_CONDUCT_READ: grid_name = "CONDUCT_ON after the flip";
            default:       grid_name = "unknown";
        endcase
    endfunction

    always @(posedge clk)
        if (grid_on && !rst) begin
            // Compensation set in every cycle of a step
            stepping <= dut.run && (stepping || step_tick);
            if (stepping && dut.run && !step_tick) begin
                comp_checks = comp_checks + 1;
                if (comp_set !== arcing_set) begin
                    if (grid_watch)
                        grid_missed[G_COMP] <= 1'b1;
                    else
                        errors = errors + 1;
                    comp_reports = comp_reports + 1;
                    if (comp_reports <= 4)
                        $display("FAIL compensation set %h, capture status %h, step %0d cycle %0d", comp_set,
                                 arcing_set, step_number, step_cycle);
                end
            end

            // ARCING reads, judged at their acknowledge by the step they
            // were taken in
            if (reg_ack && read_open) begin
                read_open <= 1'b0;
                if (read_known) begin
                    grid_reads = grid_reads + 1;
                    if (reg_rdata !== {26'd0, read_expect}) begin
                        grid_missed[G_READ] <= 1'b1;
                        read_reports = read_reports + 1;
                        if (read_reports <= 4)
                            $display("FAIL ARCING read %h, expected %h, %0d ticks after RUN", reg_rdata,
                                     read_expect, grid_ticks);
                    end
                end
            end
            if (reg_req && !reg_write && reg_addr == 16'h1004) begin
                read_open  <= 1'b1;
                read_known <= grid_watch && (!dut.run || (step_tick ? !grid_flipped : step_known));
                read_expect <= (!dut.run || !step_tick) ? (dut.run ? step_expect : 6'd0) :
                               (bank_flip ? FLIP_SET : 6'd0);
            end

            // Stop and restart
            grid_tick_last <= step_tick;
            grid_flip_last <= bank_flip;
            grid_run_tick  <= step_tick && dut.run;
            if (grid_watch) begin
                if (!dut.run) begin
                    grid_stopped <= 1'b1;
                    step_known   <= 1'b0;
                    if (bank_flip)
                        grid_missed[G_STOP_FLIP] <= 1'b1;
                    if (load_abort)
                        grid_aborts = grid_aborts + 1;

                    // Where RUN falls: in step 8 from the reference run's
                    // decision cycle, or in the cycle of step 9's tick
                    if (!grid_stopped) begin
                        if (step_tick ? step_number !== 32'd9
                                      : step_number !== 32'd8 || step_cycle < flip_decided)
                            grid_missed[G_DECIDED] <= 1'b1;
                        if (!dut.breaker.flip_next)
                            grid_missed[G_FLIP_NEXT] <= 1'b1;
                    end
                end else if (grid_stopped && !grid_flipped) begin
                    if (load_abort)
                        grid_missed[G_ABORT_RUN] <= 1'b1;
                    if (step_tick && grid_requested)
                        request_ticks = request_ticks + 1;
                    // The decision asks a cycle before load_req, so a tick
                    // in the cycle of load_req comes after the request.
                    if (load_req && !grid_requested) begin
                        grid_requested <= 1'b1;
                        request_ticks = step_tick ? 1 : 0;
                    end
                    if (step_cycle == 11'd1600 && grid_requested && request_ticks >= GRID_LOAD_STEPS &&
                        standby_valid && standby_slot === OPEN_SLOT)
                        grid_flip_due <= 1'b1;
                    if (step_tick) begin
                        grid_ticks = grid_ticks + 1;
                        step_known  <= 1'b1;
                        step_expect <= bank_flip ? FLIP_SET : 6'd0;
                        if (bank_flip) begin
                            grid_flipped <= 1'b1;
                            if (grid_ticks == 1)
                                grid_missed[G_FIRST_TICK] <= 1'b1;
                            if (!grid_flip_due)
                                grid_missed[G_FLIP_EARLY] <= 1'b1;
                        end else if (grid_flip_due) begin
                            grid_missed[G_FLIP_LATE] <= 1'b1;
                        end
                    end
                end else if (grid_flipped && step_tick) begin
                    step_known <= 1'b0;
                    grid_done  <= 1'b1;
                end

                // Capture status taken at each tick from the stop to the flip
                if (grid_tick_last && grid_run_tick && grid_stopped && (!grid_flipped || grid_flip_last) &&
                    late_zero_count !== grid_conduct[15:0] + GRID_PARTED)
                    grid_missed[G_CONDUCT] <= 1'b1;
                if (grid_tick_last && grid_stopped && (!grid_flipped || grid_flip_last)) begin
                    if (grid_flip_last) begin
                        if (arcing_set !== FLIP_SET)
                            grid_missed[G_FLIP_STATUS] <= 1'b1;
                        if (active_slot !== OPEN_SLOT)
                            grid_missed[G_SLOT] <= 1'b1;
                    end else begin
                        if (arcing_set !== 6'd0)
                            grid_missed[G_STATUS] <= 1'b1;
                        if (active_slot !== INITIAL_SLOT)
                            grid_missed[G_SLOT] <= 1'b1;
                    end
                end
            end
        end

    // GRID REQUESTS
    // The grid drives and samples one time unit after each edge, so every
    // simulator sees the same cycle. bus_request puts a request on the bus
    // in the present cycle and returns in the cycle of its acknowledge.
    task cycle_edge;
        begin
            @(posedge clk);
            #1;
        end
    endtask
    task bus_request;
        input        write;
        input [15:0] address;
        input [31:0] value;
        begin
            reg_req = 1'b1; reg_write = write; reg_addr = address; reg_wdata = value;
            cycle_edge;
            reg_req = 1'b0;
            while (!reg_ack)
                cycle_edge;
            read_value = reg_rdata;
        end
    endtask

    // ONE GRID POINT
    // A case from START: breakers 0 and 1 trip for step 3 and part in step
    // 9, whose decision flips in the all-open state. RUN is cleared by a
    // request in core cycle c of step 8 and set again by a request delay
    // cycles after that one's acknowledge. ARCING is read back to back
    // from then to the end of the flip step. With reference set, RUN stays
    // set and the flip tick gives the cycle in which the flip is decided.
    integer grid_first = 0;
    task grid_point;
        input integer c;
        input integer delay;
        input         reference;
        integer s, n;
        begin
            cycle_edge;
            bus_request(1'b1, 16'h0002, 32'd0);
            cycle_edge;
            bus_request(1'b1, 16'h1007, 32'd1);
            cycle_edge;
            bus_request(1'b1, 16'h0002, 32'd1);
            wait (step_number == 32'd8);
            cycle_edge;
            bus_request(1'b0, 16'h1005, 32'd0);
            grid_conduct = read_value;
            cycle_edge;
            grid_missed  <= 0;
            grid_stopped <= 1'b0;
            grid_flipped <= 1'b0;
            grid_done    <= 1'b0;
            step_known   <= 1'b0;
            grid_ticks  = 0;
            grid_aborts = 0;
            grid_requested <= 1'b0;
            grid_flip_due  <= 1'b0;
            if (reference) begin
                while (!dut.breaker.flip_next && step_number < 32'd12)
                    cycle_edge;
                check(dut.breaker.flip_next === 1'b1, "reference run: no flip decided by step 11");
                flip_decided = step_cycle;
                while (!step_tick)
                    cycle_edge;
                n = bank_flip;
                cycle_edge;
                check(n == 1, "reference run: no flip at the tick after flip_next");
                check(flipped_slot == OPEN_SLOT, "reference run: flipped slot not the all-open state's");
                check(step_number == 32'd9, "reference run: flip tick not step 9");
                check(arcing_set === FLIP_SET && comp_set === FLIP_SET, "reference run: arcing set at the flip");
                check(late_zero_count === grid_conduct[15:0], "reference run: late_zero_count at the flip");
                $display("reference run: flip_next from core cycle %0d, step 9 arcing set %h", flip_decided,
                         arcing_set);
                while (step_cycle != 100)
                    cycle_edge;
                bus_request(1'b0, 16'h1004, 32'd0);
                check(read_value === {26'd0, FLIP_SET}, "reference run: ARCING in step 9");
                cycle_edge;
                bus_request(1'b0, 16'h1005, 32'd0);
                check(read_value === grid_conduct, "reference run: CONDUCT_ON after a flip at the parting");
            end else begin
                grid_watch <= 1'b1;
                while (step_cycle != c)
                    cycle_edge;
                bus_request(1'b1, 16'h0002, 32'd0);

                // ARCING in the pause where a read fits before the restart
                cycle_edge;
                for (n = 1; n + 3 <= delay; n = n + 3) begin
                    bus_request(1'b0, 16'h1004, 32'd0);
                    cycle_edge;
                end
                for (n = n; n < delay; n = n + 1)
                    cycle_edge;
                bus_request(1'b1, 16'h0002, 32'd1);

                // ARCING back to back to the end of the flip step
                s = 0;
                while (!grid_done && s < 6 * 1875) begin
                    cycle_edge;
                    bus_request(1'b0, 16'h1004, 32'd0);
                    s = s + 3;
                end
                grid_watch <= 1'b0;
                if (grid_aborts != 1)
                    grid_missed[G_ABORT_STOP] <= 1'b1;
                if (!grid_flipped || flipped_slot != OPEN_SLOT)
                    grid_missed[G_FLIP] <= 1'b1;
                cycle_edge;
                bus_request(1'b0, 16'h0011, 32'd0);
                if (read_value[7])
                    grid_missed[G_FAULT] <= 1'b1;
                cycle_edge;
                bus_request(1'b0, 16'h1005, 32'd0);
                if (read_value !== grid_conduct + GRID_PARTED)
                    grid_missed[G_CONDUCT_READ] <= 1'b1;
                cycle_edge;
                points = points + 1;
                if (grid_missed != 0) begin
                    failed_points = failed_points + 1;
                    for (n = 0; n < G_CHECKS; n = n + 1)
                        if (grid_missed[n]) begin
                            grid_misses[n] = grid_misses[n] + 1;
                            if (grid_misses[n] == 1)
                                miss_first[n] = c;
                            miss_last[n] = c;
                            if (delay > miss_delay[n])
                                miss_delay[n] = delay;
                            if (grid_misses[n] <= 3)
                                $display("FAIL core cycle %0d, delay %0d: %0s", c, delay, grid_name(n));
                        end
                    cycle_edge;
                    bus_request(1'b1, 16'h0012, 32'd1);
                end
            end
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (8) @(posedge clk);
        register_write(16'h0012, 32'd1);
        repeat (4) @(posedge clk);
        check(!fault_latched, "re-arm after reset refused");

        // TABLES
        // Breakers 0 and 1 closed at start with operating times of one
        // step, and LOAD_STEPS 1.
        register_write(16'h1300, 32'hC000_0000);
        register_write(16'h1301, {16'd1, 16'd1});
        register_write(16'h1302, 32'hC000_0000);
        register_write(16'h1303, {16'd1, 16'd1});
        map_order(1'b0);
        for (k = 0; k < 6; k = k + 1)
            register_write(16'h1200 + k, {2'b00, 7'd127, k[6:0] + 7'd1});
        register_write(16'h1008, 32'd1);

        if (SCENARIO == 0) begin
            register_write(16'h1007, 32'd1);
            register_write(16'h0002, 32'd1);
            for (k = 0; k < 4; k = k + 1)
                next_step;
            check(flips == 1 && flipped_slot == INITIAL_SLOT, "first case not started");

            // START IN THE WAIT
            // The initial pattern at entry 3, START at cycles 1,603 and
            // 1,604, then at entry 0, START at cycle 1,600.
            for (n = 0; n < 3; n = n + 1) begin
                if (n == 2) begin
                    at_cycle(100);
                    map_order(1'b1);
                end
                wait_in_progress;
                mark;
                write_at(n == 2 ? 1600 : 1603 + n, 16'h1007, 32'd1);
                counting <= 1'b1;
                judge(n < 2 ? "START in the wait, initial pattern at entry 3" :
                              "START in the wait, initial pattern at entry 0", n == 2 ? 1600 : 1603 + n);
            end

            // START IN A RUNNING CASE
            // Breaker 0 is tripped for step 3 and parts in step 4, its poles
            // interrupt in step 5 and it is open from step 6.
            map_order(1'b0);
            register_write(16'h1400, 32'd3);
            register_write(16'h1401, 32'h8000_0000);
            at_cycle(100);
            register_write(16'h1007, 32'd1);
            wait (step_number == 32'd7);
            at_cycle(100);
            register_read(16'h1009);
            check(read_value[1:0] == 2'b10, "breaker 0 not open before START");
            register_read(16'h100A);
            check(read_value[1:0] == 2'b10, "open state of breaker 0 not active before START");
            mark;
            write_at(1636, 16'h1007, 32'd1);
            counting <= 1'b1;
            judge("START in a running case", 1636);
        end else if (SCENARIO == 1) begin
            // RUN CLEARED IN THE WAIT
            register_write(16'h0002, 32'd1);
            for (n = 0; n < 3; n = n + 1) begin
                wait_in_progress;
                mark;
                write_at(n == 0 ? 1600 : n == 1 ? 1640 : 1673, 16'h0002, 32'd0);
                hold_loads <= 1'b1;
                repeat (200) @(posedge clk);
                register_write(16'h0002, 32'd1);
                counting <= 1'b1;
                run_tick = ticks;
                judge("RUN cleared in the wait", n == 0 ? 1600 : n == 1 ? 1640 : 1673);
            end
        end else if (SCENARIO == 3) begin
            // RUN CLEARED AT A FLIP
            // In the wait with the initial load complete, and in a case
            // whose event trips breaker 0 for step 1, so its open state is
            // loaded and flipped in at its parting in step 1. The flip is
            // decided at core cycle 1,668 in the wait and 1,701 in the case,
            // a request at 1,700 clears RUN in the cycle after, and one at
            // 1,873 clears it in the tick's own cycle.
            register_write(16'h1400, 32'd1);
            register_write(16'h1401, 32'h8000_0000);
            register_write(16'h0002, 32'd1);
            for (n = 0; n < 5; n = n + 1) begin
                at_cycle(100);
                register_write(16'h1007, 32'd1);
                next_step;
                if (n < 2) begin
                    at_cycle(100);
                    check(standby_valid, "initial load not complete");
                    stop_point("RUN cleared at the initial flip", n == 0 ? 1836 : 1873, n == 0 ? 700 : 12,
                               6'd13, 16'd3, 6'h00, 0);
                end else begin
                    for (k = 0; k < 4 && step_number != 32'd1; k = k + 1)
                        next_step;
                    at_cycle(100);
                    check(step_number === 32'd1 && standby_valid && load_slot === 6'd12,
                          "open state of breaker 0 not loaded in step 1");
                    stop_point("RUN cleared at breaker 0's parting", n == 2 ? 1700 : n == 3 ? 1833 : 1873,
                               n == 2 ? 12 : n == 3 ? 700 : 40, 6'd12, 16'd2, 6'h07, 1);
                end
            end
        end else if (SCENARIO == 4) begin
            // ARCING SET AFTER A STOP AT A FLIP
            // Breakers 0 and 1 open 6 steps after their trips, both for
            // step 3, with LOAD_STEPS 2.
            for (k = 0; k < G_CHECKS; k = k + 1) begin
                grid_misses[k] = 0;
                miss_delay[k]  = 0;
            end
            register_write(16'h1301, {16'd1, 16'd6});
            register_write(16'h1303, {16'd1, 16'd6});
            register_write(16'h1008, 32'd2);
            register_write(16'h1400, 32'd3);
            register_write(16'h1401, 32'h8000_0000);
            register_write(16'h1402, 32'd3);
            register_write(16'h1403, 32'h8000_0001);
            grid_on <= 1'b1;
            grid_point(0, 0, 1'b1);
            // A request in cycle c clears RUN from cycle c + 2.
            grid_first = FIRST > 0 ? FIRST : flip_decided - 2;
            for (n = grid_first; n <= 1873; n = n + STRIDE)
                for (k = 1; k <= 10; k = k + DELAY_STRIDE)
                    grid_point(n, k, 1'b0);
            $display("grid: core cycles %0d to 1873 in steps of %0d, delays 1 to 10 in steps of %0d", grid_first,
                     STRIDE, DELAY_STRIDE);
            $display("%0d ARCING reads judged, compensation set compared in %0d cycles", grid_reads, comp_checks);
            for (k = 0; k < G_CHECKS; k = k + 1)
                if (grid_misses[k] != 0)
                    $display("FAIL %0s: %0d points, core cycles %0d to %0d, delays up to %0d", grid_name(k),
                             grid_misses[k], miss_first[k], miss_last[k], miss_delay[k]);
            check(grid_reads > 0 && comp_checks > 0, "nothing compared");
        end else begin
            // PHASE_STEP WHILE RUNNING
            // Steps count from the first tick, as without a case. The write
            // in step 3 is either taken or refused, and the read-back tells
            // which. The step of each write itself is not judged.
            present = 32'd6442451;
            check_from = 0;
            phase_on <= 1'b1;
            register_write(16'h0002, 32'd1);
            wait (step_number == 32'd3);
            check_from = 4;
            write_at(100, 16'h0008, 32'd3054750301);
            register_read(16'h0008);
            $display("PHASE_STEP written in step 3 with 3054750301 reads %0d", read_value);
            check(read_value == 32'd3054750301 || read_value == 32'd6442451,
                  "PHASE_STEP neither taken nor refused");
            present = read_value;
            wait (step_number == 32'd4);
            at_cycle(5);
            $display("step 4 step_phase %0d, %0d times PHASE_STEP is %0d", step_phase, step_number,
                     step_number * present);
            wait (step_number == 32'd8);
            check_from = 9;
            write_at(900, 16'h0008, 32'd5368709);
            register_read(16'h0008);
            $display("PHASE_STEP written in step 8 with 5368709 reads %0d", read_value);
            check(read_value == 32'd5368709 || read_value == present, "PHASE_STEP neither taken nor refused");
            present = read_value;
            wait (step_number == 32'd13);
            phase_on <= 1'b0;

            // A write with RUN clear lands, and the steps that follow use it.
            register_write(16'h0002, 32'd0);
            register_write(16'h0008, 32'd123456789);
            register_read(16'h0008);
            check(read_value == 32'd123456789, "PHASE_STEP written while RUN is clear");
            present = 32'd123456789;
            check_from = 0;
            phase_on <= 1'b1;
            register_write(16'h0002, 32'd1);
            wait (step_number == 32'd5);
            phase_on <= 1'b0;
            $display("step_phase checked in %0d cycles, theta_(n+1) in %0d steps", phase_checks, next_checks);
            check(phase_checks > 20000 && phase_errors == 0, "step_phase against n times PHASE_STEP");
            check(next_checks >= 12 && next_errors == 0, "theta_(n+1) against n + 1 times PHASE_STEP");
        end

        if (SCENARIO != 2) begin
            $display("%0d points, %0d failed; loads %0d aborts %0d flips %0d", points, failed_points, loads,
                     aborts, flips);
            check(failed_points == 0, "points failed");
        end
        if (errors == 0)
            $display("PASS tb_solver_core_writes scenario %0d", SCENARIO);
        else
            $display("FAIL tb_solver_core_writes scenario %0d: %0d errors", SCENARIO, errors);
        $finish;
    end

endmodule
