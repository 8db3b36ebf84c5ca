// Self-checking testbench of host stops between a breaker decision that flips and its tick.
`timescale 1ns / 1ps
module tb_solver_stop_flip;

    // 0: the wait for the initial state, whose load is complete at the decision
    // 1: a running case, breaker 0's open state flipped in at its parting
    // 2: as 1, with breaker 1 parting in the same decision
    // 3: ARCING read in every step cycle around breaker 0's parting, with
    //    full-length steps and no stop
    // 4: a stop in the decision that opens breaker 0's interrupted poles,
    //    with the first tick after RUN around its MASK
    // 5: as 4, in the decision in which breaker 0 makes while its open
    //    state stays active
    // 6: a stop at the flip to both breakers open, decided with breaker 0's
    //    open state active and pole 0 interrupting, so the state that stays
    //    active keeps poles 1 and 2 arcing
    // 7: as 4, in a decision in which breaker 1 parts without a flip while
    //    breaker 0's poles stay arcing, so the set is kept and the
    //    conduct-on count rises
    parameter SCENARIO = 0;

    // The decision starts at step cycle 250 of a 400-cycle step and ends
    // about 110 cycles later, which keeps each sweep short.
    parameter DECIDE = 250;
    parameter STEP   = 400;
    localparam QUIET  = 20;               // no decision, no pole signs
    localparam SIGNS  = DECIDE - 120;
    localparam TICK   = STEP - DECIDE;

    // RUN clear for 12 cycles is the shortest stop through the core: two
    // writes of the solver sequencer are 12 cycles apart, and the fabric
    // delays both alike. 700 cycles is more than a step. Scenario 6 also
    // takes 3 cycles, which the breaker logic alone can see.
    localparam PAUSES = (SCENARIO == 6) ? 4 : 3;
    function integer pause_of;
        input integer n;
        if (SCENARIO == 6)
            pause_of = (n == 0) ? 3 : (n == 1) ? 12 : (n == 2) ? 40 : 700;
        else
            pause_of = (n == 0) ? 12 : (n == 1) ? 40 : 700;
    endfunction
    parameter PAUSE_FIRST = 0;
    parameter PAUSE_LAST  = PAUSES - 1;

    // A stop forms the decision again for the state that stays active, and
    // that decision asks for the load if RUN is back before its end. The
    // end is taken as 9 to 11 cycles after the stop: the positions and
    // held-pole check come about 9 cycles after it, and the positions,
    // check and load take at most 10 of a decision's last 11 cycles. RUN
    // back within 8 cycles must give the request from that decision, by
    // 12 cycles after the stop, and RUN back from 12 cycles on must leave
    // it to the first decision after RUN.
    localparam REFORMED_FIRST = 9, REFORMED_LAST = 11;

    // The state of the dropped flip and its set, the state asked for after
    // the stop, its arcing set at the flip, and the breakers that part
    // without a flip. PRESENT_SET is the set of the step in which the
    // stop comes, and STAY_SET that of the state kept active after it.
    localparam DROPPED_SLOT   = (SCENARIO == 0) ? 13 : (SCENARIO == 6) ? 10 : 12;
    localparam TARGET_SLOT    = (SCENARIO == 0) ? 13 : (SCENARIO == 1) ? 12 : 10;
    localparam TARGET_PATTERN = (SCENARIO == 0) ? 3 : (SCENARIO == 1) ? 2 : 0;
    localparam FLIP_SET       = (SCENARIO == 0) ? 6'h00 : (SCENARIO == 1) ? 6'h07 :
                                (SCENARIO == 6) ? 6'h3E : 6'h3F;
    localparam DROPPED_SET    = (SCENARIO == 2) ? 6'h07 : FLIP_SET;
    localparam PRESENT_SET    = (SCENARIO == 6) ? 6'h07 : 6'h00;
    localparam STAY_SET       = (SCENARIO == 6) ? 6'h06 : 6'h00;
    localparam PARTED         = (SCENARIO == 6) ? 1 : SCENARIO;
    localparam INITIAL_SLOT   = 13;

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    reg         run = 1'b0;
    reg         step_tick = 1'b0;
    reg  [10:0] step_cycle = 11'd0;
    reg  [31:0] step_number = 32'd0;
    reg  [31:0] din_level = 32'd0;
    wire        load_req, load_abort, bank_flip, bank_flipped;
    wire [5:0]  load_slot;
    wire [3:0]  load_poleset;
    reg         load_busy = 1'b0, load_done = 1'b0, standby_valid = 1'b0;
    reg  [5:0]  standby_slot = 6'd0;
    wire [5:0]  arc_mask, arc_set;
    wire [83:0] pole_nodes;
    wire [11:0] pole_tails;
    wire [5:0]  port_shift;
    reg         pole_valid = 1'b0;
    reg  [5:0]  pole_negative = 6'd0;
    wire [31:0] pole_zero;
    wire [5:0]  tail_start;
    wire        tail_clear;
    wire [31:0] breaker_state;
    wire [5:0]  active_slot, arcing_set;
    wire [15:0] breaker_events, late_zero_count;
    wire        case_running, initial_wait, wait_next;
    wire        config_fault;
    reg         reg_req = 1'b0, reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    solver_breaker #(.DECIDE(DECIDE)) dut (
        .clk(clk), .rst(rst), .run(run), .step_tick(step_tick), .step_cycle(step_cycle),
        .step_number(step_number), .din_level(din_level),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset),
        .load_abort(load_abort), .load_busy(load_busy), .load_done(load_done),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flip(bank_flip),
        .bank_flipped(bank_flipped),
        .arc_mask(arc_mask), .arc_set(arc_set), .pole_nodes(pole_nodes), .port_shift(port_shift),
        .pole_valid(pole_valid), .pole_negative(pole_negative), .pole_zero(pole_zero),
        .pole_tails(pole_tails), .tail_start(tail_start), .tail_clear(tail_clear),
        .tail_running(6'd0), .tail_ended(6'd0),
        .breaker_state(breaker_state), .active_slot(active_slot), .arcing_set(arcing_set),
        .breaker_events(breaker_events), .late_zero_count(late_zero_count),
        .case_running(case_running), .initial_wait(initial_wait), .wait_next(wait_next),
        .config_fault(config_fault),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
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

    // SCHEDULER STAND-IN
    // No tick with RUN clear, the first tick in the cycle after RUN is set,
    // and step 0 in every step of the wait and at the flip tick.
    reg  running = 1'b0, step_wait = 1'b0;
    wire start_step = run && (!running || step_cycle == STEP - 1);
    always @(posedge clk) begin
        if (rst || !run) begin
            running     <= 1'b0;
            step_tick   <= 1'b0;
            step_cycle  <= 11'd0;
            step_number <= 32'd0;
            step_wait   <= 1'b0;
        end else begin
            step_tick <= start_step;
            if (start_step) begin
                running     <= 1'b1;
                step_cycle  <= 11'd0;
                step_wait   <= wait_next;
                step_number <= (running && !step_wait && !wait_next) ? step_number + 32'd1 : 32'd0;
            end else begin
                step_cycle <= step_cycle + 11'd1;
            end
        end
    end

    // POLE SIGNS
    // Every position changes sign in every step, except in scenarios 6
    // and 7, where a position changes sign only in a step for which
    // sign_once names it.
    reg [5:0] sign_turn = (SCENARIO == 6 || SCENARIO == 7) ? 6'h00 : 6'h3F;
    reg [5:0] sign_once = 6'h00;
    always @(posedge clk) begin
        pole_valid <= run && step_cycle == SIGNS;
        if (run && step_cycle == SIGNS) begin
            pole_negative <= pole_negative ^ sign_turn ^ sign_once;
            sign_once     <= 6'h00;
        end
    end

    // LOADER STAND-IN
    // The matrix loader's request rules: a request is taken only while
    // load_busy is low, load_busy is also high in the cycle after an abort,
    // and an abort or a flip acts a cycle after it arrives. A load is
    // complete next_delay cycles after its request.
    integer load_timer = 0, loads = 0, aborts = 0, flips = 0, next_delay = 200;
    integer ignored = 0, flips_incomplete = 0;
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
            if (!standby_valid)
                flips_incomplete = flips_incomplete + 1;
            flips = flips + 1;
            flipped_slot = standby_slot;
        end
    end

    // CHECKS OF ONE POINT
    localparam C_FLIP_STOPPED = 0, C_FLIP_EARLY = 1, C_FLIP_MISSING = 2, C_ABORT = 3,
               C_HELD_REQUEST = 4, C_COLLISION = 5, C_FIRST_DECISION = 6, C_FIRST_SLOT = 7,
               C_ARC_MASK = 8, C_ARCING_SET = 9, C_FLIP_SET = 10, C_SLOT_STOP = 11, C_SLOT_BEFORE = 12,
               C_SLOT_AFTER = 13, C_CONDUCT = 14, C_FAULT = 15, C_PAUSE = 16, C_STATUS_STOP = 17,
               C_ARC_SET = 18, C_READ = 19, C_SHORT_REQUEST = 20, C_SHORT_CONDUCT = 21, CHECKS = 22;
    reg [CHECKS-1:0] missed = 0;
    integer misses [0:CHECKS-1];
    integer miss_first [0:CHECKS-1], miss_last [0:CHECKS-1];   // decision cycles of the misses

    function [8*56-1:0] check_name;
        input integer n;
        case (n)
            C_FLIP_STOPPED:   check_name = "no flip while RUN is clear";
            C_FLIP_EARLY:     check_name = "no flip at the first tick after RUN or before the load";
            C_FLIP_MISSING:   check_name = "flip at the tick after the load is complete";
            C_ABORT:          check_name = "one load_abort, in the cycle after the stop";
            C_HELD_REQUEST:   check_name = "no load request before the first decision after RUN";
            C_COLLISION:      check_name = "no load request in an abort's cycle";
            C_FIRST_DECISION: check_name = "load asked for by the first decision after RUN";
            C_FIRST_SLOT:     check_name = "first load asked for the target's slot";
            C_ARC_MASK:       check_name = "arc_mask of the active state from RUN";
            C_ARCING_SET:     check_name = "arcing set of each step before the flip";
            C_ARC_SET:        check_name = "arc_set of each step from the stop to the flip";
            C_READ:           check_name = "ARCING after the first tick after RUN and the flip";
            C_SHORT_REQUEST:  check_name = "load asked for by the decision the stop forms again";
            C_SHORT_CONDUCT:  check_name = "short stop: late_zero_count at the first tick";
            C_FLIP_SET:       check_name = "arcing set at the flip";
            C_SLOT_STOP:      check_name = "active slot taken at a tick in RUN's falling cycle";
            C_SLOT_BEFORE:    check_name = "active slot of each step before the flip";
            C_SLOT_AFTER:     check_name = "target active after the flip";
            C_CONDUCT:        check_name = "CONDUCT_ON and late_zero_count";
            C_FAULT:          check_name = "no configuration fault";
            C_PAUSE:          check_name = "ARCING, CONDUCT_ON and CASE in the pause";
            C_STATUS_STOP:    check_name = "capture status held at a tick in RUN's falling cycle";
            default:          check_name = "unknown";
        endcase
    endfunction

    // STOP MONITOR
    // stopped is set from the first cycle in which RUN is clear, and
    // resumed from the first cycle in which it is set again. A flip is
    // due at the tick after the first decision that starts with the
    // target's load complete and a tick (LOAD_STEPS) after its request,
    // which the initial state does not wait for. Until that decision the
    // arc mask must be that of the active state (STAY_SET). arc_set keeps the present
    // step's set up to the first tick, which may come in the stop's own
    // cycle, and has STAY_SET from it until the flip.
    reg        stopped = 1'b0, resumed = 1'b0;
    integer    stop_age = 0, ticks_after = 0, aborts_in_stop = 0, decisions_after = 0, load_ticks = 0;
    integer    stop_span = 0;                     // cycles since the stop, RUN set again or not
    reg        tick_last = 1'b0, flip_last = 1'b0;
    reg        flip_due = 1'b0, flip_done = 1'b0, first_seen = 1'b0;
    reg        hold_loads = 1'b0;
    reg [5:0]  prior_slot = 6'd0;
    reg [31:0] conduct_base = 32'd0, conduct_expected = 32'd0;
    reg        stop_tick = 1'b0;                  // the stop fell in a tick's cycle
    reg [5:0]  set_expect = 6'd0;                 // arc_set after the last tick
    reg        short_stop = 1'b0;
    reg        early_request = 1'b0;              // RUN set again before the re-formed decision's end
    reg        late_request = 1'b0;               // RUN set again after it
    reg [31:0] held_state = 32'd0;                // capture status before that tick
    reg [5:0]  held_slot = 6'd0, held_set = 6'd0;
    reg [15:0] held_events = 16'd0, held_late = 16'd0;
    integer    status_reports = 0;
    always @(posedge clk)
        if (!rst) begin
            tick_last <= step_tick;
            flip_last <= bank_flip;
            if (config_fault && stopped)
                missed[C_FAULT] <= 1'b1;
            if (load_req && load_abort)
                missed[C_COLLISION] <= 1'b1;
            if (stopped) begin
                stop_span = stop_span + 1;
                if (!step_tick && arc_set !== set_expect)
                    missed[C_ARC_SET] <= 1'b1;
                if (step_tick)
                    set_expect <= bank_flip ? FLIP_SET : flip_done ? set_expect : STAY_SET;
            end
            if (stopped && !resumed) begin
                stop_age = stop_age + 1;
                if (bank_flip || bank_flipped)
                    missed[C_FLIP_STOPPED] <= 1'b1;
                if (load_abort)
                    aborts_in_stop = aborts_in_stop + 1;
                if (stop_age == 1 && step_tick) begin
                    stop_tick   <= 1'b1;
                    held_state  <= breaker_state;
                    held_slot   <= active_slot;
                    held_set    <= arcing_set;
                    held_events <= breaker_events;
                    held_late   <= late_zero_count;
                end
                if (stop_age == 2) begin
                    if (!load_abort)
                        missed[C_ABORT] <= 1'b1;
                    if (stop_tick) begin
                        if (active_slot !== prior_slot)
                            missed[C_SLOT_STOP] <= 1'b1;

                        // Every capture output as it was before the tick
                        if (breaker_state !== held_state || active_slot !== held_slot ||
                            arcing_set !== held_set || breaker_events !== held_events ||
                            late_zero_count !== held_late ||
                            ^{held_state, held_slot, held_set, held_events, held_late} === 1'bx) begin
                            missed[C_STATUS_STOP] <= 1'b1;
                            status_reports = status_reports + 1;
                            if (status_reports <= 2)
                                $display("FAIL status before/after: state %h/%h slot %0d/%0d arcing %h/%h events %0d/%0d late %0d/%0d",
                                         held_state, breaker_state, held_slot, active_slot, held_set,
                                         arcing_set, held_events, breaker_events, held_late, late_zero_count);
                        end
                    end
                end
            end
            // The re-formed decision's request may fall after the first tick.
            if (stopped && load_req && hold_loads && late_request)
                missed[C_HELD_REQUEST] <= 1'b1;
            if (stopped && load_req && hold_loads && early_request && stop_span > REFORMED_LAST + 2)
                missed[C_SHORT_REQUEST] <= 1'b1;
            if (resumed && !flip_done) begin
                if (load_abort)
                    missed[C_ABORT] <= 1'b1;
                if (step_tick) begin
                    ticks_after = ticks_after + 1;
                    if (first_seen)
                        load_ticks = load_ticks + 1;
                end
                if (running && step_cycle == DECIDE) begin
                    decisions_after = decisions_after + 1;
                    hold_loads <= 1'b0;
                    if (first_seen && standby_valid && standby_slot === TARGET_SLOT &&
                        (load_ticks >= 1 || SCENARIO == 0))
                        flip_due <= 1'b1;
                end
                if (!flip_due && arc_mask !== STAY_SET)
                    missed[C_ARC_MASK] <= 1'b1;
                if (load_req && !first_seen) begin
                    first_seen <= 1'b1;
                    if (load_slot !== TARGET_SLOT)
                        missed[C_FIRST_SLOT] <= 1'b1;
                    if (early_request && !(decisions_after == 0 && stop_span <= REFORMED_LAST + 2))
                        missed[C_SHORT_REQUEST] <= 1'b1;
                    if (late_request && !(ticks_after == 1 && decisions_after == 1))
                        missed[C_FIRST_DECISION] <= 1'b1;
                end
                if (bank_flip) begin
                    if (!flip_due)
                        missed[C_FLIP_EARLY] <= 1'b1;
                    flip_done <= 1'b1;
                end else if (step_tick && flip_due) begin
                    missed[C_FLIP_MISSING] <= 1'b1;
                end
            end

            // Status taken at the ticks after RUN, up to the flip tick
            if (resumed && tick_last && (!flip_done || flip_last)) begin
                if (late_zero_count !== conduct_expected[15:0])
                    missed[short_stop && ticks_after == 1 ? C_SHORT_CONDUCT : C_CONDUCT] <= 1'b1;
                if (flip_last) begin
                    if (arcing_set !== FLIP_SET)
                        missed[C_FLIP_SET] <= 1'b1;
                    if (active_slot !== TARGET_SLOT)
                        missed[C_SLOT_AFTER] <= 1'b1;
                end else begin
                    if (arcing_set !== STAY_SET)
                        missed[C_ARCING_SET] <= 1'b1;
                    if (active_slot !== prior_slot)
                        missed[C_SLOT_BEFORE] <= 1'b1;
                end
            end
        end

    // next_step returns just after the edge that ends a tick's cycle, once
    // the monitors have counted that cycle.
    task next_step;
        begin
            @(posedge clk);
            while (!step_tick) @(posedge clk);
            #1;
        end
    endtask
    // at_cycle returns at the edge that ends step cycle c, so a signal set
    // there is seen in the next cycle.
    task at_cycle;
        input integer c;
        begin
            @(posedge clk);
            while (step_cycle != c) @(posedge clk);
        end
    endtask

    // A START or a trip input is given at once if the step is early enough,
    // and otherwise at the quiet cycle of the next step.
    task settle;
        begin
            if (step_cycle < QUIET || step_cycle > SIGNS - 20)
                at_cycle(QUIET);
        end
    endtask

    // CASE START
    // START at a quiet cycle, so that step's decision asks for the initial
    // load and the next one flips it in.
    task case_start;
        integer s;
        integer flips_before;
        begin
            flips_before = flips;
            din_level <= 32'd0;
            settle;
            register_write(16'h1007, 32'd1);
            for (s = 0; s < 4 && flips == flips_before; s = s + 1)
                next_step;
            check(flips != flips_before && flipped_slot == INITIAL_SLOT, "initial state not flipped in");
        end
    endtask

    // TRIPS
    // Leaves the bench at the quiet cycle of the step whose decision parts
    // breaker 0 and, with the load complete, flips its open state in. In
    // the wait, START leaves it at the step whose decision flips the
    // initial state in. In scenario 6 breaker 0's open state is flipped in
    // first, with its three poles arcing, and breaker 1 is tripped in that
    // step. The bench is left in the next step, whose decision parts
    // breaker 1 and sees pole 0 (position 0) interrupt, so the flip to
    // both breakers open has the set 0x3E.
    task prepare;
        input integer delay;
        begin
            if (SCENARIO == 6) begin
                case_start;
                next_delay = 200;
                settle;
                din_level[0] <= 1'b1;
                next_step;
                next_step;
                at_cycle(QUIET);
                check(active_slot === 6'd12 && arcing_set === 6'h07 && arc_set === 6'h07,
                      "breaker 0's open state not active with poles 0 to 2 arcing");
                next_delay = delay;
                din_level[1] <= 1'b1;
                next_step;
                at_cycle(QUIET);
                sign_once <= 6'h01;
            end else if (SCENARIO == 0) begin
                next_delay = delay;
                settle;
                register_write(16'h1007, 32'd1);
                next_step;
                at_cycle(QUIET);
            end else begin
                case_start;
                next_delay = delay;
                settle;
                din_level[0] <= 1'b1;
                next_step;
                at_cycle(QUIET);
                if (SCENARIO == 2) begin
                    din_level[1] <= 1'b1;
                    next_step;
                    at_cycle(QUIET);
                end
            end
        end
    endtask

    // The flip is decided in the cycle before flip_next rises.
    integer flip_rise = -1;
    reg     flip_next_last = 1'b0;
    integer faults = 0;
    always @(posedge clk) begin
        flip_next_last <= dut.flip_next;
        if (dut.flip_next && !flip_next_last && flip_rise < 0)
            flip_rise = step_cycle;
        if (!rst && config_fault)
            faults = faults + 1;
    end

    // REFERENCE RUNS
    // Without a stop, first with the load complete at the parting, then
    // with it late, so the breakers part without a flip. The first gives
    // the decision cycle in which the flip is decided, the second the
    // conduct-on count that the stop must leave.
    integer flip_decided = 0, conduct_reference = 0;
    task reference;
        input late;
        integer flips_before;
        reg [31:0] before;
        begin
            prepare(late ? 1200 : 200);
            register_read(16'h1005);
            before = read_value;
            flips_before = flips;
            flip_rise = -1;
            next_step;
            check(late ? flips == flips_before : flips == flips_before + 1 && flipped_slot == DROPPED_SLOT,
                  "reference run flips at the parting only with the load complete");
            check(arcing_set === (late ? STAY_SET : DROPPED_SET) && arc_set === (late ? STAY_SET : DROPPED_SET),
                  "reference run: arcing set of the step after the decision");
            next_step;
            next_step;
            if (!late) begin
                flip_decided = flip_rise - DECIDE - 1;
                check(flip_rise > DECIDE, "no flip decided in the reference run");
            end
            at_cycle(QUIET);
            register_read(16'h1005);
            if (late)
                conduct_reference = read_value - before;
            else
                check(read_value - before == (SCENARIO == 2 ? 1 : 0), "conduct-on count at a flip at the parting");
            next_delay = 200;
        end
    endtask

    // ONE POINT
    integer points = 0, failed_points = 0, stop_ticks = 0;
    reg [31:0] case_value;
    task point;
        input integer d;
        input integer pause;
        integer s, n;
        begin
            prepare(200);
            register_read(16'h1005);
            conduct_base = read_value;
            conduct_expected = read_value + conduct_reference;
            register_read(16'h100C);
            prior_slot = read_value[5:0];
            missed     <= 0;
            stop_age = 0;
            ticks_after = 0;
            aborts_in_stop = 0;
            decisions_after = 0;
            load_ticks = 0;
            flip_due   <= 1'b0;
            flip_done  <= 1'b0;
            first_seen <= 1'b0;
            stop_tick  <= 1'b0;
            set_expect <= PRESENT_SET;
            stop_span = 0;
            short_stop    <= pause < 12;
            early_request <= pause < REFORMED_FIRST;
            late_request  <= pause > REFORMED_LAST;

            // RUN clear from decision cycle d
            at_cycle(DECIDE + d - 1);
            run        <= 1'b0;
            stopped    <= 1'b1;
            hold_loads <= 1'b1;
            fork
                begin
                    repeat (pause) @(posedge clk);
                    run     <= 1'b1;
                    resumed <= 1'b1;
                end
                if (pause > 100) begin
                    repeat (40) @(posedge clk);
                    register_read(16'h1004);
                    if (read_value !== {26'd0, stop_tick ? STAY_SET : PRESENT_SET})
                        missed[C_PAUSE] <= 1'b1;
                    register_read(16'h1005);
                    if (read_value !== conduct_expected)
                        missed[C_PAUSE] <= 1'b1;
                    register_read(16'h1006);
                    if (read_value[3:2] !== 2'b00 || read_value[1] !== (SCENARIO == 0))
                        missed[C_PAUSE] <= 1'b1;
                end
            join
            if (aborts_in_stop != 1)
                missed[C_ABORT] <= 1'b1;

            // ARCING in the first step after RUN
            next_step;
            at_cycle(QUIET);
            register_read(16'h1004);
            if (read_value !== {26'd0, STAY_SET} && !flip_done)
                missed[C_READ] <= 1'b1;

            // The load asked for by the first decision is complete in the
            // next step, and its decision flips it in.
            for (s = 0; s < 5 && !flip_done; s = s + 1)
                next_step;
            at_cycle(QUIET);
            register_read(16'h1004);
            if (read_value !== {26'd0, FLIP_SET})
                missed[C_READ] <= 1'b1;
            register_read(16'h1005);
            if (read_value !== conduct_expected)
                missed[C_CONDUCT] <= 1'b1;
            register_read(16'h100C);
            if (read_value[5:0] !== TARGET_SLOT)
                missed[C_SLOT_AFTER] <= 1'b1;
            register_read(16'h100A);
            if (read_value[15:0] !== TARGET_PATTERN)
                missed[C_SLOT_AFTER] <= 1'b1;
            register_read(16'h1006);
            case_value = read_value;
            if (case_value[0] !== 1'b1 || case_value[1] !== 1'b0 || case_value[3] !== 1'b0)
                missed[C_SLOT_AFTER] <= 1'b1;
            if (!flip_done)
                missed[C_FLIP_MISSING] <= 1'b1;
            @(posedge clk);

            stopped <= 1'b0;
            resumed <= 1'b0;
            if (stop_tick)
                stop_ticks = stop_ticks + 1;
            points = points + 1;
            if (missed != 0) begin
                failed_points = failed_points + 1;
                for (n = 0; n < CHECKS; n = n + 1)
                    if (missed[n]) begin
                        if (misses[n] == 0)
                            miss_first[n] = d;
                        miss_last[n] = d;
                        misses[n] = misses[n] + 1;
                        if (misses[n] <= 2)
                            $display("FAIL decision cycle %0d, pause %0d: %0s", d, pause, check_name(n));
                    end
            end
        end
    endtask

    // ARCING READS
    // Each read is judged at its acknowledge against the arcing set of the
    // step in which the core took it, a cycle before it reaches the breaker
    // logic behind the core's bus copy. Breaker 0 parts in step 13 with its open
    // state flipped in, its poles interrupt in step 14 and are open from
    // step 15. Steps 12 to 14 must be read in every cycle, and step 15 up
    // to READ_END.
    localparam READ_FIRST = 11, READ_LAST = 15, READ_END = 300;
    function [5:0] set_of_step;
        input [31:0] n;
        set_of_step = (n == 32'd13 || n == 32'd14) ? 6'h07 : 6'h00;
    endfunction
    reg         read_open = 1'b0, read_judged = 1'b0, reads_on = 1'b0;
    reg  [5:0]  read_expect = 6'd0;
    reg  [31:0] read_step = 32'd0;
    reg  [10:0] read_cycle = 11'd0;
    reg  [31:0] core_step = 32'd0;                // step and cycle of the core's request
    reg  [10:0] core_cycle = 11'd0;
    reg         core_running = 1'b0;
    reg         read_seen [0:4*2048-1];
    integer     arcing_reads = 0, arcing_misses = 0;
    always @(posedge clk)
        if (reads_on && !rst) begin
            core_step    <= step_number;
            core_cycle   <= step_cycle;
            core_running <= running;
            if (reg_ack && read_open) begin
                read_open <= 1'b0;
                if (read_judged) begin
                    arcing_reads = arcing_reads + 1;
                    if (read_step >= 32'd12)
                        read_seen[(read_step - 12) * 2048 + read_cycle] = 1'b1;
                    if (reg_rdata !== {26'd0, read_expect}) begin
                        arcing_misses = arcing_misses + 1;
                        if (arcing_misses <= 6)
                            $display("FAIL ARCING read %h in step %0d cycle %0d, expected %h", reg_rdata,
                                     read_step, read_cycle, read_expect);
                    end
                end
            end
            if (reg_req && !reg_write && reg_addr == 16'h1004) begin
                read_open   <= 1'b1;
                read_judged <= core_running && core_step >= READ_FIRST && core_step <= READ_LAST;
                read_expect <= set_of_step(core_step);
                read_step   <= core_step;
                read_cycle  <= core_cycle;
            end
        end

    // STOPS AROUND A DECISION'S MASK
    // Breaker 0 parts in step n with its open state flipped in and its
    // poles interrupt in step n + 1, so the decision in step n + 1 flips
    // nothing and its set (0) differs from the present one (0x07). In
    // scenario 5 breaker 0 is then closed, and the decision in which it
    // makes flips nothing either, with its poles held in the open state
    // (0x07 after 0). The closed state's load takes three steps, so the
    // two steps after RUN have the open state active.
    // In scenario 7 breaker 0's poles see no zero and breaker 1 parts in
    // the decision, with the load of both breakers open asked for only at
    // its end, so the count rises by one and the set stays 0x07.
    localparam SET_BEFORE = (SCENARIO == 5) ? 6'h00 : 6'h07;
    localparam SET_AFTER  = (SCENARIO == 4) ? 6'h00 : 6'h07;
    localparam COUNT_RISE = (SCENARIO == 7) ? 1 : 0;
    localparam MASK_CHECKS = 8;
    localparam M_PLACE = 0, M_FIRST_STATUS = 1, M_FIRST_SET = 2, M_READ = 3, M_SECOND = 4, M_FLIP = 5,
               M_COUNT = 6, M_COUNT_READ = 7;
    reg [MASK_CHECKS-1:0] mask_missed = 0;
    integer mask_misses [0:MASK_CHECKS-1];
    integer mask_first [0:MASK_CHECKS-1], mask_last [0:MASK_CHECKS-1];   // tick cycles of the misses

    function [8*64-1:0] mask_name;
        input integer n;
        case (n)
            M_PLACE:        mask_name = "RUN clear within the decision, first tick at the planned cycle";
            M_FIRST_STATUS: mask_name = "capture arcing_set of the first step after RUN";
            M_FIRST_SET:    mask_name = "arc_set of the first step after RUN";
            M_READ:         mask_name = "ARCING in the first step after RUN";
            M_SECOND:       mask_name = "arc_set and arcing_set of the second step after RUN";
            M_FLIP:         mask_name = "no flip in the two steps after RUN";
            M_COUNT:        mask_name = "late_zero_count of the two steps after RUN";
            M_COUNT_READ:   mask_name = "CONDUCT_ON in the first step after RUN";
            default:        mask_name = "unknown";
        endcase
    endfunction

    integer cycle_count = 0;
    always @(posedge clk)
        cycle_count <= cycle_count + 1;

    // Leaves the bench at the quiet cycle of the step whose decision is
    // under test.
    task mask_prepare;
        begin
            next_delay = 200;
            case_start;
            flip_rise = -1;
            settle;
            din_level[0] <= 1'b1;
            next_step;
            at_cycle(QUIET);
            if (SCENARIO == 7) begin
                din_level[1] <= 1'b1;
                next_delay = 1200;
            end
            next_step;
            if (SCENARIO != 7)
                next_step;
            if (SCENARIO == 5) begin
                at_cycle(QUIET);
                din_level[2] <= 1'b1;
                next_step;
                next_delay = 1200;
            end
            at_cycle(QUIET);
        end
    endtask

    // The set that the step after the decision must have, without a stop.
    // The parting's decision gives the cycle in which a flip is decided.
    integer mask_flip = 0;
    reg [31:0] count_before = 32'd0;
    task mask_reference;
        begin
            mask_prepare;
            mask_flip = flip_rise - DECIDE;
            register_read(16'h1005);
            count_before = read_value;
            check(arc_set === SET_BEFORE && arcing_set === SET_BEFORE, "reference run: set before the decision");
            check(late_zero_count === count_before[15:0], "reference run: count before the decision");
            next_step;
            check(arc_set === SET_AFTER && arcing_set === SET_AFTER, "reference run: set after the decision");
            check(late_zero_count === count_before[15:0] + COUNT_RISE, "reference run: count after the decision");
            next_step;
            check(arc_set === SET_AFTER && arcing_set === SET_AFTER, "reference run: set a step later");
            check(active_slot === 6'd12, "reference run: open state of breaker 0 not active");
            $display("reference run: flip decided in decision cycle %0d, sets %h then %h", mask_flip, SET_BEFORE,
                     SET_AFTER);
        end
    endtask

    // RUN clear in the decision for pause cycles, so the first tick after
    // RUN comes in decision cycle t. A tick from the cycle in which the
    // parting's flip was decided comes after this decision's flip step and
    // takes its whole set. An earlier one keeps the present step's set.
    integer mask_points = 0, mask_failed = 0;
    task mask_point;
        input integer t;
        input integer pause;
        integer decide_cycle, tick_cycle, flips_before, n;
        reg [5:0] expect_first;
        reg [15:0] count_first;
        begin
            mask_prepare;
            register_read(16'h1005);
            count_before = read_value;
            mask_missed = 0;
            expect_first = (t >= mask_flip) ? SET_AFTER : SET_BEFORE;
            count_first  = count_before[15:0] + ((t >= mask_flip) ? COUNT_RISE : 0);
            flips_before = flips;
            at_cycle(DECIDE);
            decide_cycle = cycle_count;
            at_cycle(DECIDE + t - pause - 2);
            run <= 1'b0;
            repeat (pause) @(posedge clk);
            run <= 1'b1;
            next_step;
            tick_cycle = cycle_count - 1;
            if (tick_cycle - decide_cycle != t || t - pause - 1 < 1)
                mask_missed[M_PLACE] = 1'b1;
            if (arcing_set !== expect_first)
                mask_missed[M_FIRST_STATUS] = 1'b1;
            if (arc_set !== expect_first)
                mask_missed[M_FIRST_SET] = 1'b1;
            if (late_zero_count !== count_first)
                mask_missed[M_COUNT] = 1'b1;
            if (mask_missed[M_FIRST_STATUS] || mask_missed[M_FIRST_SET])
                if (mask_failed < 8)
                    $display("FAIL tick in decision cycle %0d, pause %0d: arcing_set %h, arc_set %h, expected %h",
                             t, pause, arcing_set, arc_set, expect_first);
            at_cycle(QUIET);
            register_read(16'h1004);
            if (read_value !== {26'd0, expect_first})
                mask_missed[M_READ] = 1'b1;
            register_read(16'h1005);
            if (read_value !== count_before + COUNT_RISE)
                mask_missed[M_COUNT_READ] = 1'b1;
            next_step;
            if (arc_set !== SET_AFTER || arcing_set !== SET_AFTER)
                mask_missed[M_SECOND] = 1'b1;
            if (late_zero_count !== count_before[15:0] + COUNT_RISE)
                mask_missed[M_COUNT] = 1'b1;
            if (flips != flips_before)
                mask_missed[M_FLIP] = 1'b1;

            mask_points = mask_points + 1;
            if (mask_missed != 0) begin
                mask_failed = mask_failed + 1;
                for (n = 0; n < MASK_CHECKS; n = n + 1)
                    if (mask_missed[n]) begin
                        if (mask_misses[n] == 0)
                            mask_first[n] = t;
                        mask_last[n] = t;
                        mask_misses[n] = mask_misses[n] + 1;
                        if (mask_misses[n] <= 2)
                            $display("FAIL tick in decision cycle %0d, pause %0d: %0s", t, pause, mask_name(n));
                    end
            end
        end
    endtask

    integer k, d, p;
    initial begin
        for (k = 0; k < CHECKS; k = k + 1)
            misses[k] = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // TABLES
        // Breakers 0 and 1 closed at start, tripped by inputs 0 and 1, with
        // LOAD_STEPS 1. Breaker 0 opens a step after its trip, and two
        // steps after it when breaker 1 is to part in the same decision.
        // Pattern e is mapped to slot 10 + e, and each slot's pole set
        // holds the poles of its open breakers. In scenario 5 input 2
        // closes breaker 0, a step after its command.
        register_write(16'h1300, {SCENARIO == 5 ? 4'b1111 : 4'b1101, 15'd0, SCENARIO == 5 ? 5'd2 : 5'd0,
                                  3'd0, 5'd0});
        register_write(16'h1301, {16'd1, SCENARIO == 2 ? 16'd2 : 16'd1});
        register_write(16'h1302, {4'b1101, 15'd0, 5'd1, 3'd0, 5'd1});
        register_write(16'h1303, {16'd1, 16'd1});
        for (k = 0; k < 4; k = k + 1) begin
            register_write(16'h1100 + 4*k, {1'b1, 7'd0, 2'd0, k[5:0] + 6'd10, 14'd0, k[1:0]});
            case (k)
                0: begin
                    register_write(16'h1101 + 4*k, {2'd0, 6'd4, 6'd3, 6'd2, 6'd1, 6'd0});
                    register_write(16'h1102 + 4*k, {26'd0, 6'd5});
                end
                1: begin
                    register_write(16'h1101 + 4*k, {2'd0, 6'd63, 6'd63, 6'd5, 6'd4, 6'd3});
                    register_write(16'h1102 + 4*k, {26'd0, 6'd63});
                end
                2: begin
                    register_write(16'h1101 + 4*k, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
                    register_write(16'h1102 + 4*k, {26'd0, 6'd63});
                end
                default: begin
                    register_write(16'h1101 + 4*k, {2'd0, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63});
                    register_write(16'h1102 + 4*k, {26'd0, 6'd63});
                end
            endcase
        end
        for (k = 0; k < 6; k = k + 1)
            register_write(16'h1200 + k, {2'b00, 7'd127, k[6:0] + 7'd1});
        register_write(16'h1008, 32'd1);

        // FIRST CASE
        register_write(16'h1007, 32'd1);
        @(posedge clk);
        run <= 1'b1;
        for (k = 0; k < 4; k = k + 1)
            next_step;
        check(flips == 1 && flipped_slot == INITIAL_SLOT, "first case not started");

        if (SCENARIO == 3) begin
            // ARCING AROUND A PARTING
            // Breaker 0 tripped by an event for step 7, OPEN_STEPS 6 and
            // LOAD_STEPS 2, so its open state is loaded well ahead and flips
            // in at step 13. A read takes two cycles at the breaker logic's
            // port with one request in flight, so two cases offset by a
            // cycle cover every cycle.
            register_write(16'h1301, {16'd1, 16'd6});
            register_write(16'h1008, 32'd2);
            register_write(16'h1400, 32'd7);
            register_write(16'h1401, 32'h8000_0000);
            for (k = 0; k < 4 * 2048; k = k + 1)
                read_seen[k] = 1'b0;
            reads_on <= 1'b1;
            for (p = 0; p < 2; p = p + 1) begin
                case_start;
                while (!(step_tick && step_number == READ_FIRST))
                    @(posedge clk);
                repeat (p) @(posedge clk);
                while (!(step_number == READ_LAST && step_cycle > READ_END)) begin
                    reg_req <= 1'b1; reg_write <= 1'b0; reg_addr <= 16'h1004;
                    @(posedge clk);
                    reg_req <= 1'b0;
                    while (!reg_ack) @(posedge clk);
                end
                check(flipped_slot == DROPPED_SLOT && active_slot == DROPPED_SLOT,
                      "open state of breaker 0 not flipped in");
            end
            d = 0;
            for (k = 0; k < 3 * 2048; k = k + 1)
                if (!read_seen[k] && (k % 2048) < STEP)
                    d = d + 1;
            for (k = 3 * 2048; k < 3 * 2048 + READ_END; k = k + 1)
                if (!read_seen[k])
                    d = d + 1;
            $display("%0d ARCING reads in steps %0d to %0d, %0d wrong", arcing_reads, READ_FIRST, READ_LAST,
                     arcing_misses);
            $display("%0d step cycles of steps 12 to 14 and the first %0d of step 15 not read", d, READ_END);
            check(d == 0, "a step cycle not read");
            check(arcing_reads > 3 * STEP, "too few ARCING reads");
            check(arcing_misses == 0, "ARCING gives the present step's set");
            check(faults == 0, "configuration fault");
            if (errors == 0)
                $display("PASS tb_solver_stop_flip scenario %0d", SCENARIO);
            else
                $display("FAIL tb_solver_stop_flip scenario %0d: %0d errors", SCENARIO, errors);
            $finish;
        end

        if (SCENARIO == 4 || SCENARIO == 5 || SCENARIO == 7) begin
            // FIRST TICK AROUND MASK
            // From three cycles before the flip step to three after LOAD,
            // with RUN clear for 3, 12 and 40 cycles.
            for (k = 0; k < MASK_CHECKS; k = k + 1)
                mask_misses[k] = 0;
            mask_reference;
            check(mask_flip > 40 && mask_flip < TICK, "reference run: no flip decided in the parting's decision");
            for (d = mask_flip - 3; d <= mask_flip + 11; d = d + 1)
                for (p = 0; p < 3; p = p + 1)
                    mask_point(d, p == 0 ? 3 : p == 1 ? 12 : 40);
            $display("%0d points, first tick in decision cycles %0d to %0d, RUN clear 3, 12 and 40 cycles, %0d failed",
                     mask_points, mask_flip - 3, mask_flip + 11, mask_failed);
            for (k = 0; k < MASK_CHECKS; k = k + 1)
                if (mask_misses[k] != 0)
                    $display("FAIL %0s: %0d points, tick cycles %0d to %0d", mask_name(k), mask_misses[k],
                             mask_first[k], mask_last[k]);
            check(faults == 0, "configuration fault");
            check(flips_incomplete == 0, "flip without a complete standby");
            check(mask_failed == 0, "points failed");
            if (errors == 0)
                $display("PASS tb_solver_stop_flip scenario %0d", SCENARIO);
            else
                $display("FAIL tb_solver_stop_flip scenario %0d: %0d errors", SCENARIO, errors);
            $finish;
        end

        reference(1'b0);
        reference(1'b1);
        $display("flip decided in decision cycle %0d, tick in cycle %0d; conduct-on count %0d without a flip",
                 flip_decided, TICK, conduct_reference);
        check(flip_decided > 0 && flip_decided < TICK,
              "flip not decided between the decision's start and its tick");
        check(conduct_reference == PARTED, "conduct-on count without a flip not one per parted breaker");

        // RUN first reads clear in every decision cycle from the one in
        // which the flip is decided to the tick's own cycle. Without a flip
        // in the reference run only the tick's cycle is tried.
        if (flip_decided <= 0 || flip_decided >= TICK)
            flip_decided = TICK;
        for (d = flip_decided; d <= TICK; d = d + 1)
            for (p = PAUSE_FIRST; p <= PAUSE_LAST; p = p + 1)
                point(d, pause_of(p));

        $display("%0d points, decision cycles %0d to %0d, pauses %0d to %0d cycles, %0d failed",
                 points, flip_decided, TICK, pause_of(PAUSE_FIRST), pause_of(PAUSE_LAST), failed_points);
        $display("loads %0d aborts %0d flips %0d", loads, aborts, flips);
        for (k = 0; k < CHECKS; k = k + 1)
            if (misses[k] != 0)
                $display("FAIL %0s: %0d points, decision cycles %0d to %0d", check_name(k), misses[k],
                         miss_first[k], miss_last[k]);
        $display("RUN clear from a tick's own cycle in %0d points", stop_ticks);
        check(stop_ticks == PAUSE_LAST - PAUSE_FIRST + 1, "RUN not clear from a tick's own cycle at every pause");
        check(faults == 0, "configuration fault");
        check(flips_incomplete == 0, "flip without a complete standby");
        check(failed_points == 0, "points failed");
        if (errors == 0)
            $display("PASS tb_solver_stop_flip scenario %0d", SCENARIO);
        else
            $display("FAIL tb_solver_stop_flip scenario %0d: %0d errors", SCENARIO, errors);
        $finish;
    end

endmodule
