// Self-checking testbench of the scheduler, PPS discipline, supervisor, digital lines and breaker start.
`timescale 1ns / 1ps
module tb_solver_core;

    localparam LANES  = 2;
    localparam NODES  = 20;
    localparam PERIOD = 18750;      // ten nominal steps stand for one second
    localparam PPS_ACTUAL = 18752;

    reg clk = 1'b0;
    always #6.667 clk = ~clk;
    reg rst = 1'b1;

    reg         pps = 1'b0;
    reg  [31:0] din = 32'd0;
    wire [31:0] dout;
    wire        step_tick, sample_strobe;
    wire [10:0] step_cycle;
    wire [31:0] step_number, step_phase;
    wire [4:0]  sample_index;
    reg  [3:0]  engine_done = 4'hF;
    wire        pinj_rd;
    wire [6:0]  pinj_addr;
    wire        load_req, load_abort, bank_flip;
    wire [5:0]  load_slot;
    wire [3:0]  load_poleset;
    reg         load_busy = 1'b0, load_done = 1'b0, load_error = 1'b0, standby_valid = 1'b0;
    reg  [5:0]  standby_slot = 6'd0;
    reg         coef_we = 1'b0, pm_we = 1'b0;
    reg  [3:0]  coef_lane = 4'd0;
    reg  [10:0] coef_addr = 11'd0;
    reg  [10:0] pm_addr = 11'd0;
    wire        vbus_valid;
    wire [6:0]  vbus_node;
    wire [35:0] vbus_v0, vbus_v1;
    reg         rx_link_up = 1'b0, phy_link_up = 1'b0, pll_locked = 1'b0;
    reg  [1:0]  hb_ok = 2'b00;
    wire        fault_latched;
    wire [31:0] pole_zero, breaker_state;
    wire [5:0]  active_slot, arcing_set;
    wire [15:0] fault_flags, breaker_events, late_zero_count;
    wire        case_running;
    reg  [35:0] coef_data = 36'd0, pm_data = 36'd0;
    reg         reg_req = 1'b0, reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    solver_core #(.LANES(LANES), .NODES(NODES), .PPS_PERIOD(PERIOD), .PPS_WINDOW(500)) dut (
        .clk(clk), .rst(rst), .pps(pps), .din(din), .dout(dout),
        .step_tick(step_tick), .step_cycle(step_cycle), .step_number(step_number),
        .step_phase(step_phase), .sample_strobe(sample_strobe), .sample_index(sample_index),
        .engine_done(engine_done),
        .pinj_rd(pinj_rd), .pinj_addr(pinj_addr),
        .pinj_data0(64'd0), .pinj_data1(64'd0), .pinj_data2(64'd0), .pinj_data3(64'd0),
        .dut_we(1'b0), .dut_channel(4'd0), .dut_current(64'd0),
        .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr), .coef_data(coef_data),
        .pm_we(pm_we), .pm_addr(pm_addr), .pm_data(pm_data),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset),
        .load_abort(load_abort), .load_busy(load_busy), .load_done(load_done), .load_error(load_error),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flip(bank_flip),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node), .vbus_v0(vbus_v0), .vbus_v1(vbus_v1),
        .rx_link_up(rx_link_up), .hb_ok(hb_ok), .phy_link_up(phy_link_up), .host_activity(1'b0),
        .pll_locked(pll_locked),
        .fault_latched(fault_latched),
        .pole_zero(pole_zero), .breaker_state(breaker_state), .active_slot(active_slot),
        .arcing_set(arcing_set), .fault_flags(fault_flags), .breaker_events(breaker_events),
        .late_zero_count(late_zero_count), .case_running(case_running),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack)
    );

    integer errors = 0;
    integer arcing_steps = 0, arcing_first = -1;
    task check;
        input condition;
        input [8*64-1:0] what;
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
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

    task wait_us;
        input integer count;
        begin
            repeat (75 * count) @(posedge clk);
        end
    endtask

    // LOADER STAND-IN
    // A load writes the matrix and, on its own bus at the same time, the
    // port-matrix table, 1,350 cycles in all, so it ends within a step. A
    // flip or abort clears the standby. Column 0 feeds nodes 1 to 3, so the
    // three poles see the same port voltage, and the diagonal of every
    // port-matrix block turns pole k's current by 90 degrees per position.
    function [35:0] coef_value;
        input integer lane;
        input integer address;
        begin
            coef_value = 36'd0;
            if (address < 10 && lane * 10 + address >= 1 && lane * 10 + address <= 3)
                coef_value = {18'd256, 18'd0};
        end
    endfunction

    // Table entry 2e holds Wh of W entry e and 2e + 1 its Wl. With
    // PORT_SHIFT 17 the diagonal W of poles 0 to 2 is 16, 16.8j and -15.5,
    // the last with Wh < 0 and bit 16 of Wl set.
    function [35:0] pm_value;
        input integer index;
        integer entry, mask, base, count, row, column, b, member;
        reg signed [34:0] w_re, w_im;
        begin
            entry = index / 2;
            w_re = 35'sd0;
            w_im = 35'sd0;
            base = 0;
            for (mask = 1; mask < 64; mask = mask + 1) begin
                count = 0;
                for (b = 0; b < 6; b = b + 1)
                    count = count + ((mask >> b) & 1);
                if (entry >= base && entry < base + count * count) begin
                    row    = (entry - base) / count;
                    column = (entry - base) % count;
                    member = -1;
                    for (b = 0; b < 6; b = b + 1)
                        if ((mask >> b) & 1) begin
                            member = member + 1;
                            if (member == row && row == column)
                                case (b)
                                    0: w_re = 35'sd2097152;
                                    1: w_im = 35'sd2097152 + 35'sd109517;
                                    2: w_re = -35'sd2097152 + 35'sd65536;
                                    default: ;
                                endcase
                        end
                end
                base = base + count * count;
            end
            pm_value = (index % 2 == 0) ? {w_re[34:17], w_im[34:17]} : {1'b0, w_re[16:0], 1'b0, w_im[16:0]};
        end
    endfunction

    integer load_timer = 0;
    integer load_word = 0;
    integer loads = 0, aborts = 0, flips = 0;
    always @(posedge clk) begin
        load_done <= 1'b0;
        coef_we   <= 1'b0;
        pm_we     <= 1'b0;
        if (load_abort) begin
            load_busy     <= 1'b0;
            standby_valid <= 1'b0;
            load_timer    = 0;
            aborts        = aborts + 1;
        end else if (load_req) begin
            check(!load_busy, "load request while busy");
            load_busy     <= 1'b1;
            standby_valid <= 1'b0;
            standby_slot  <= load_slot;
            load_timer    = 1350;
            load_word     = 0;
            loads         = loads + 1;
        end else if (load_timer > 0) begin
            coef_we   <= load_word < 2 * 260;
            pm_we     <= load_word < 1344;
            coef_lane <= load_word / 260;
            coef_addr <= load_word % 260;
            coef_data <= coef_value(load_word / 260, load_word % 260);
            pm_addr   <= load_word;
            pm_data   <= pm_value(load_word);
            load_word  = load_word + 1;
            load_timer = load_timer - 1;
            if (load_timer == 0) begin
                load_busy     <= 1'b0;
                load_done     <= 1'b1;
                standby_valid <= 1'b1;
            end
        end
        if (bank_flip) begin
            check(standby_valid, "flip without a complete standby");
            standby_valid <= 1'b0;
            flips = flips + 1;
        end
    end

    // STEP MONITOR
    integer last_tick = -1, cycle_count = 0, ticks = 0, bad_length = 0;
    integer samples = 0, bad_samples = 0, expected_index = 0;
    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
        if (step_tick) begin
            if (last_tick >= 0 && (cycle_count - last_tick < 1873 || cycle_count - last_tick > 1877))
                bad_length = bad_length + 1;
            if (last_tick >= 0 && expected_index != 25)
                bad_samples = bad_samples + 1;
            last_tick = cycle_count;
            ticks = ticks + 1;
            expected_index = 0;
        end
        if (sample_strobe) begin
            samples = samples + 1;
            if (sample_index != expected_index || step_cycle != 75 * expected_index)
                bad_samples = bad_samples + 1;
            expected_index = expected_index + 1;
        end
    end

    // CASE START
    // From START to the tick that flips the initial state in, every tick is
    // step 0 and starts an unarmed step, so the engines never report done
    // and the outputs stay safe. The flip tick is step 0 of the case.
    reg     waiting = 1'b0, after_flip = 1'b0;
    integer wait_ticks = 0, wait_errors = 0, flip_checks = 0;
    always @(posedge clk)
        if (waiting) begin
            if (dout !== 32'd0) begin
                if (wait_errors < 4)
                    $display("FAIL dout %h while the case waits", dout);
                wait_errors = wait_errors + 1;
            end
            if (step_tick && (step_number !== 32'd0 || dut.step_wait !== !bank_flip)) begin
                if (wait_errors < 4)
                    $display("FAIL tick of step %0d, step_wait %b, bank_flip %b while the case waits",
                             step_number, dut.step_wait, bank_flip);
                wait_errors = wait_errors + 1;
            end
            if (step_tick && !bank_flip)
                wait_ticks = wait_ticks + 1;
            if (step_tick && bank_flip) begin
                waiting     <= 1'b0;
                after_flip  <= 1'b1;
                engine_done <= 4'hF;
                flip_checks = flip_checks + 1;
            end
        end else if (after_flip && step_tick) begin
            after_flip <= 1'b0;
            if (step_number !== 32'd1 || dut.step_wait !== 1'b0 || dout !== 32'hA5A5_0F0F) begin
                $display("FAIL step %0d, step_wait %b, dout %h at the tick after the first flip",
                         step_number, dut.step_wait, dout);
                wait_errors = wait_errors + 1;
            end
            flip_checks = flip_checks + 1;
        end

    // PPS SOURCE
    reg     pps_on = 1'b0;
    integer pps_count = 0;
    integer phase_seen [0:63];
    integer edges = 0;
    always @(posedge clk) begin
        if (pps_on) begin
            pps_count = pps_count + 1;
            if (pps_count == PPS_ACTUAL) pps_count = 0;
            pps <= pps_count < 100;
        end else begin
            pps <= 1'b0;
        end
        if (dut.sched.pps_edge && edges < 64) begin
            phase_seen[edges] = dut.sched.edge_phase;
            edges = edges + 1;
        end
    end

    // EVENT LOOKUP
    // The breaker logic compares the event at its pointer one cycle ahead.
    integer event_errors = 0, events_taken = 0;
    always @(posedge clk)
        if (!rst && dut.breaker.state == 4'd1 && !dut.breaker.event_wait) begin
            if (dut.breaker.event_hit !== (dut.breaker.event_valid[dut.breaker.event_pointer] &&
                                           dut.breaker.event_step[dut.breaker.event_pointer] ==
                                           step_number + 32'd1))
                event_errors = event_errors + 1;
            if (dut.breaker.event_hit)
                events_taken = events_taken + 1;
        end

    // The second case closes the breaker again, which the pole zero and tail
    // references below do not follow, so they stop for it.
    reg second_case = 1'b0;

    // POLE ZERO REFERENCE
    // The sign rule is applied to the datapath's pole signs. Every pole here
    // is parted whenever it is in the arcing set, and position k holds pole
    // k. Values read at an edge are those of the cycle that ends there.
    reg [5:0]  last_in = 6'd0, last_negative = 6'd0, expected_zero = 6'd0;
    reg [31:0] zero_bits_seen = 32'd0;
    integer    zero_rise = -1, zero_checks = 0, zero_errors = 0, status_errors = 0;
    integer    zero_step [0:2];
    integer    pole;
    initial begin
        zero_step[0] = -1; zero_step[1] = -1; zero_step[2] = -1;
    end
    always @(posedge clk) begin
        if (rst) begin
            last_in = 6'd0;
            zero_rise = -1;
        end else if (!second_case) begin
            if (step_tick) begin
                if (zero_rise >= 0 && pole_zero !== {26'd0, expected_zero})
                    zero_errors = zero_errors + 1;
                zero_rise = -1;
            end else if (zero_rise >= 0 && step_cycle >= zero_rise) begin
                zero_checks = zero_checks + 1;
                if (pole_zero !== {26'd0, expected_zero}) begin
                    if (zero_errors < 4)
                        $display("FAIL pole_zero %h, expected %h, step %0d cycle %0d",
                                 pole_zero, expected_zero, step_number, step_cycle);
                    zero_errors = zero_errors + 1;
                end
            end else if (pole_zero !== 32'd0) begin
                if (zero_errors < 4)
                    $display("FAIL pole_zero %h early, step %0d cycle %0d", pole_zero, step_number, step_cycle);
                zero_errors = zero_errors + 1;
            end
            zero_bits_seen = zero_bits_seen | pole_zero;
            if (step_tick && step_cycle == 11'd0 && (breaker_state[31:16] != 16'd0) != (arcing_set != 6'd0))
                status_errors = status_errors + 1;
            if (dut.pole_valid) begin
                expected_zero = dut.arc_mask & last_in & (dut.pole_negative ^ last_negative);
                for (pole = 0; pole < 3; pole = pole + 1)
                    if (expected_zero[pole] && zero_step[pole] < 0)
                        zero_step[pole] = step_number;
                last_in       = dut.arc_mask;
                last_negative = dut.pole_negative;
                zero_rise     = step_cycle + 10;
            end
        end
    end

    // ARCING CURRENTS
    // Every block of the stand-in table is diagonal, so A of position k is
    // rshr(W_kk U_k, 17), taken here with the unit's own port voltage.
    integer arc_checks = 0, arc_errors = 0;
    reg signed [63:0] diagonal_re, diagonal_im, voltage_re, voltage_im, expected_re, expected_im;
    always @(posedge clk)
        if (!rst && dut.datapath.comp.arc_valid) begin
            case (dut.datapath.comp.arc_target)
                3'd0:    begin diagonal_re = 2097152;          diagonal_im = 0; end
                3'd1:    begin diagonal_re = 0;                diagonal_im = 2097152 + 109517; end
                default: begin diagonal_re = -2097152 + 65536; diagonal_im = 0; end
            endcase
            voltage_re  = $signed(dut.datapath.comp.port_re[dut.datapath.comp.arc_target]);
            voltage_im  = $signed(dut.datapath.comp.port_im[dut.datapath.comp.arc_target]);
            expected_re = (diagonal_re * voltage_re - diagonal_im * voltage_im + 65536) >>> 17;
            expected_im = (diagonal_re * voltage_im + diagonal_im * voltage_re + 65536) >>> 17;
            arc_checks  = arc_checks + 1;
            if (dut.datapath.comp.arc_target > 3'd2 ||
                dut.datapath.comp.arc_value_re !== expected_re[34:0] ||
                dut.datapath.comp.arc_value_im !== expected_im[34:0]) begin
                if (arc_errors < 4)
                    $display("FAIL arcing current of position %0d: %h %h, expected %h %h",
                             dut.datapath.comp.arc_target, dut.datapath.comp.arc_value_re,
                             dut.datapath.comp.arc_value_im, expected_re[34:0], expected_im[34:0]);
                arc_errors = arc_errors + 1;
            end
        end

    // TAIL MONITOR
    // The tail of a pole that stops in step n0 runs in steps n0 + 1 to
    // n0 + 255, longer than this testbench runs after the clearing.
    integer tail_errors = 0, tail_steps = 0, position;
    reg [5:0] tail_expected;
    always @(posedge clk)
        if (!rst && !second_case && step_cycle == 11'd2) begin
            tail_expected = 6'd0;
            for (position = 0; position < 3; position = position + 1)
                if (zero_step[position] >= 0 && step_number > zero_step[position] &&
                    step_number <= zero_step[position] + 255)
                    tail_expected[position] = 1'b1;
            if (dut.tail_running !== tail_expected) begin
                if (tail_errors < 4)
                    $display("FAIL running tails %b, expected %b, step %0d", dut.tail_running,
                             tail_expected, step_number);
                tail_errors = tail_errors + 1;
            end
            if (tail_expected != 6'd0)
                tail_steps = tail_steps + 1;
        end

    // SHIFT COPIES
    // The rounders' copies of SOLVE_SHIFT and PORT_SHIFT, with the group
    // copy between them, must hold while RUN is set. Two lanes make one group
    // and two rounder pairs.
    wire [23:0] shift_copies = {dut.datapath.array.group[0].shift, dut.datapath.array.pair[0].shift,
                                dut.datapath.array.pair[1].shift, dut.datapath.port_shift_copy};
    reg  [23:0] shift_copies_last;
    integer shift_changes = 0;
    always @(posedge clk) begin
        if (dut.run === 1'b1 && shift_copies !== shift_copies_last) begin
            if (shift_changes < 4)
                $display("FAIL shift copies %h to %h while RUN is set at %0t", shift_copies_last,
                         shift_copies, $time);
            shift_changes = shift_changes + 1;
        end
        shift_copies_last <= shift_copies;
    end

    // DIGITAL OUTPUTS
    // Every output is DOUT bit n or the contact state of the breaker that
    // DOUT_SOURCE n names, bit B of breaker_state, in either sense. A write
    // lands in the cycle after its request, and dout is registered once from
    // the cycle before, 0 after a cycle with outputs_safe asserted. DOUT has
    // no reset value, so only the safe state is judged until it is written.
    reg  [31:0] dout_register = 32'd0;
    reg  [5:0]  source [0:31];
    reg         dout_valid = 1'b0, write_pending = 1'b0, expected_known = 1'b0, expected_safe = 1'b0;
    reg  [15:0] write_address = 16'd0;
    reg  [31:0] write_data = 32'd0, expected_dout = 32'd0, dout_last = 32'd0, mixed = 32'd0;
    reg  [31:0] source_moved = 32'd0, source_moved_last = 32'd0;
    reg  [1:0]  safe_history = 2'b11;
    integer     dout_checks = 0, dout_errors = 0, latched_high = 0, cycle_index = 0, tick_cycle = -100;
    integer     line, status_moves = 0, move_errors = 0;
    integer     line_rises [0:31];
    integer     line_falls [0:31];
    initial
        for (line = 0; line < 32; line = line + 1) begin
            source[line]     = 6'd0;
            line_rises[line] = 0;
            line_falls[line] = 0;
        end

    reg  [31:0] status_lines = 32'd0, open_lines = 32'd0, contact_word = 32'd0, state_last = 32'd0;
    reg         sources_changed = 1'b1;

    always @(posedge clk) begin
        cycle_index = cycle_index + 1;

        // dout of this cycle against the cycle before
        if (expected_known && !rst) begin
            dout_checks = dout_checks + 1;
            if (dout !== expected_dout) begin
                if (dout_errors < 6)
                    $display("FAIL dout %h, expected %h%0s, step %0d cycle %0d", dout, expected_dout,
                             expected_safe ? " with outputs_safe" : "", step_number, step_cycle);
                dout_errors = dout_errors + 1;
            end
        end

        // Status lines move two cycles after a tick
        if (((dout ^ dout_last) & status_lines & ~source_moved & ~source_moved_last) != 32'd0 &&
            safe_history == 2'b00 && !rst)
            for (line = 0; line < 32; line = line + 1)
                if (status_lines[line] && !source_moved[line] && !source_moved_last[line] &&
                    dout[line] !== dout_last[line]) begin
                    status_moves = status_moves + 1;
                    if (dout[line])
                        line_rises[line] = line_rises[line] + 1;
                    else
                        line_falls[line] = line_falls[line] + 1;
                    if (cycle_index - tick_cycle != 2) begin
                        if (move_errors < 4)
                            $display("FAIL output %0d moved %0d cycles after the tick, step %0d", line,
                                     cycle_index - tick_cycle, step_number);
                        move_errors = move_errors + 1;
                    end
                end
        dout_last = dout;
        if (step_tick)
            tick_cycle = cycle_index;

        // Registers as they stand in this cycle
        source_moved_last = source_moved;
        source_moved = 32'd0;
        if (rst) begin
            dout_valid = 1'b0;
            for (line = 0; line < 32; line = line + 1)
                source[line] = 6'd0;
            sources_changed = 1'b1;
        end else if (write_pending && write_address == 16'h1001) begin
            dout_register = write_data;
            dout_valid    = 1'b1;
        end else if (write_pending && write_address[15:5] == 11'h0A8) begin
            source[write_address[4:0]] = write_data[5:0];
            source_moved[write_address[4:0]] = 1'b1;
            sources_changed = 1'b1;
        end
        write_pending = reg_req === 1'b1 && reg_write === 1'b1 && !rst;
        write_address = reg_addr;
        write_data    = reg_wdata;

        // dout of the next cycle. The contact word is formed again only when
        // an entry or breaker_state changes, because a loop over the outputs
        // in every cycle doubles the run time of this bench.
        if (sources_changed || breaker_state !== state_last)
            for (line = 0; line < 32; line = line + 1) begin
                status_lines[line] = source[line][5];
                open_lines[line]   = source[line][4];
                contact_word[line] = breaker_state[source[line][3:0]];
            end
        sources_changed = 1'b0;
        state_last      = breaker_state;
        mixed           = status_lines & (contact_word ^ open_lines) | ~status_lines & dout_register;
        expected_safe   = dut.outputs_safe === 1'b1;
        expected_known  = !rst && (expected_safe || dout_valid);
        expected_dout   = expected_safe ? 32'd0 : mixed;
        if (second_case && fault_latched && (status_lines & mixed) != 32'd0)
            latched_high = latched_high + 1;
        safe_history = {safe_history[0], expected_safe || rst};
    end

    // One access alone, its acknowledges counted over the six cycles after
    // the request, with the data and delay of the first.
    integer     acks = 0, ack_delay = -1;
    reg  [31:0] ack_data = 32'd0;
    task access_alone;
        input        write;
        input [15:0] address;
        input [31:0] value;
        integer      c;
        begin
            @(posedge clk);
            reg_req <= 1'b1; reg_write <= write; reg_addr <= address; reg_wdata <= value;
            @(posedge clk);
            reg_req <= 1'b0;
            acks = 0;
            ack_delay = -1;
            for (c = 1; c <= 6; c = c + 1) begin
                @(posedge clk);
                if (reg_ack !== 1'b0) begin
                    acks = acks + 1;
                    if (ack_delay < 0) begin
                        ack_delay = c;
                        ack_data  = reg_rdata;
                    end
                end
            end
        end
    endtask

    integer source_errors = 0;
    task check_sources;
        input [8*40-1:0] what;
        input [5:0]      salt;
        input            reset_value;
        integer n;
        reg [5:0] want;
        begin
            for (n = 0; n < 32; n = n + 1) begin
                want = reset_value ? 6'd0 : n[5:0] ^ salt;
                access_alone(1'b0, 16'h1500 + n, 32'd0);
                if (acks != 1 || ack_data !== {26'd0, want}) begin
                    if (source_errors < 4)
                        $display("FAIL DOUT_SOURCE %0d %0s: %0d acknowledges, first after %0d cycles, read %h, expected %h",
                                 n, what, acks, ack_delay, ack_data, want);
                    source_errors = source_errors + 1;
                end
            end
        end
    endtask

    integer k;
    initial begin
        repeat (4) @(posedge clk);
        check(fault_latched === 1'b1, "fault not latched in reset");
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        check(fault_latched === 1'b1 && dout === 32'd0, "outputs not safe after reset");
        check(step_tick === 1'b0 && sample_strobe === 1'b0 && load_req === 1'b0 &&
              load_abort === 1'b0 && bank_flip === 1'b0 && vbus_valid === 1'b0 &&
              pinj_rd === 1'b0, "unknown or active control output after reset");
        check(pole_zero === 32'd0 && breaker_state === 32'd0 && active_slot === 6'd0 &&
              arcing_set === 6'd0 && breaker_events === 16'd0 && late_zero_count === 16'd0 &&
              case_running === 1'b0 && fault_flags[15] === 1'b1 && fault_flags[8] === 1'b1,
              "capture status after reset");

        // IDENTIFICATION
        register_read(16'h0000);
        check(read_value == 32'h4D525453, "ID");
        register_read(16'h0001);
        check(read_value == {16'd0, 8'd20, 8'd2}, "SIZE");
        check_sources("after reset", 6'd0, 1'b1);

        // SUPERVISOR
        register_write(16'h0012, 32'd1);
        check(fault_latched, "re-arm accepted with faults present");
        rx_link_up <= 1'b1; hb_ok <= 2'b11; phy_link_up <= 1'b1; pll_locked <= 1'b1;
        repeat (4) @(posedge clk);
        register_write(16'h0012, 32'd1);
        repeat (2) @(posedge clk);
        check(!fault_latched, "re-arm refused with no fault");
        register_write(16'h1001, 32'hA5A5_0F0F);
        repeat (3) @(posedge clk);
        check(dout == 32'hA5A5_0F0F, "DOUT not driven while armed");

        hb_ok <= 2'b01;
        repeat (2) @(posedge clk);
        hb_ok <= 2'b11;
        repeat (2) @(posedge clk);
        check(fault_latched && dout == 32'd0, "heartbeat loss not latched or outputs not safe");
        register_read(16'h0011);
        check(read_value[31] && read_value[2], "FAULT_LATCH heartbeat bit");
        hb_ok <= 2'b01;
        register_write(16'h0012, 32'd1);
        repeat (2) @(posedge clk);
        check(fault_latched, "re-arm accepted during heartbeat loss");
        hb_ok <= 2'b11;
        register_write(16'h0012, 32'd1);

        // REFUSED LOAD
        repeat (2) @(posedge clk);
        check(!fault_latched, "re-arm after the heartbeat loss refused");
        @(posedge clk) load_error <= 1'b1;
        @(posedge clk) load_error <= 1'b0;
        repeat (2) @(posedge clk);
        check(fault_latched && dout == 32'd0, "refused load not latched as a configuration fault");
        register_read(16'h0011);
        check(read_value[31] && read_value[7], "FAULT_LATCH configuration bit after a refused load");
        register_write(16'h0012, 32'd1);
        repeat (2) @(posedge clk);
        check(!fault_latched, "re-arm refused after a refused load");
        repeat (3) @(posedge clk);
        check(!fault_latched && dout == 32'hA5A5_0F0F, "re-arm after heartbeat recovery");

        register_write(16'h0013, 32'd30);
        wait_us(40);
        check(fault_latched, "host timeout not latched");
        register_write(16'h0012, 32'd1);
        repeat (2) @(posedge clk);
        check(!fault_latched, "re-arm after host timeout");
        register_write(16'h0013, 32'd100000);

        // DIGITAL INPUTS
        register_write(16'h1002, 32'd1);
        din[5] <= 1'b1;
        wait_us(2);
        din[5] <= 1'b0;
        wait_us(6);
        register_read(16'h1000);
        check(read_value[5] == 1'b0, "2 us pulse passed the debounce");
        din[5] <= 1'b1;
        wait_us(7);
        register_read(16'h1000);
        check(read_value[5] == 1'b1, "steady input not taken");
        din[5] <= 1'b0;

        // BREAKER TABLES
        // One breaker closed at start, tripped by an event, poles 0 to 2 on
        // nodes 1, 2 and 3 to 4.
        register_write(16'h1300, 32'hC000_0000);
        register_write(16'h1301, {16'd4, 16'd6});
        register_write(16'h1100, {1'b1, 3'd0, 4'd0, 2'd0, 6'd0, 16'h0001});
        register_write(16'h1101, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
        register_write(16'h1102, {26'd0, 6'd63});
        register_write(16'h1104, {1'b1, 3'd0, 4'd0, 2'd0, 6'd1, 16'h0000});
        register_write(16'h1105, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
        register_write(16'h1106, {26'd0, 6'd63});
        register_write(16'h1200, {2'b01, 7'd127, 7'd1});
        register_write(16'h1201, {2'b00, 7'd127, 7'd2});
        register_write(16'h1202, {2'b11, 7'd4, 7'd3});
        register_write(16'h1008, 32'd2);
        register_write(16'h1003, 32'd17);
        register_read(16'h1003);
        check(read_value == 32'd17, "PORT_SHIFT");
        register_write(16'h1400, 32'd3);
        register_write(16'h1401, 32'h8000_0000);

        for (k = 0; k < 128; k = k + 1) begin
            register_write(16'h3080 + k, 32'd0);
            register_write(16'h3100 + 2*k, k == 0 ? 32'd1024 : 32'd0);
            register_write(16'h3101 + 2*k, 32'd0);
        end
        // A sixteenth of a turn per step moves every pole current through
        // zero within eight steps.
        register_write(16'h0008, 32'h1000_0000);

        // RUN WITH PPS
        engine_done <= 4'h0;
        register_write(16'h1007, 32'd1);
        repeat (4) @(posedge clk);
        waiting <= 1'b1;
        register_write(16'h0002, 32'd3);
        @(posedge step_tick);
        repeat (20) @(posedge clk);
        register_read(16'h0004);
        check(read_value == 32'd0, "STEP_NUMBER while the case waits");
        register_read(16'h0003);
        check(read_value[3] && read_value[0], "STATUS while the case waits");

        // SHIFT WRITES WHILE RUNNING
        register_write(16'h3000, 32'd9);
        register_write(16'h1003, 32'd5);
        register_read(16'h3000);
        check(read_value == 32'd0, "SOLVE_SHIFT written while RUN is set");
        register_read(16'h1003);
        check(read_value == 32'd17, "PORT_SHIFT written while RUN is set");
        register_read(16'h3002);
        check(read_value == 32'd3, "SHIFT_REFUSED after two refused writes");
        register_write(16'h3002, 32'd1);
        register_read(16'h3002);
        check(read_value == 32'd2, "SHIFT_REFUSED bit 0 not cleared alone");
        register_write(16'h3002, 32'd2);
        register_read(16'h3002);
        check(read_value == 32'd0, "SHIFT_REFUSED not cleared");
        // The first edge is taken five cycles before a tick, which needs the
        // shortening branch of the phase rule.
        @(posedge step_tick);
        repeat (1867) @(posedge clk);
        pps_on <= 1'b1;
        repeat (PPS_ACTUAL * 5) @(posedge clk);

        check(bad_length == 0, "step length outside 1,873 to 1,877");
        check(bad_samples == 0 && samples > 0, "sample strobes");
        check(edges >= 4, "PPS edges not seen");
        check(phase_seen[edges-1] >= -1 && phase_seen[edges-1] <= 1, "tick not aligned to PPS");
        register_read(16'h0003);
        check(read_value[1] && !read_value[2], "PPS not tracking");
        register_read(16'h0006);
        check(read_value == 32'd2, "frequency trim");
        $display("PPS phase at the edges: %0d %0d %0d %0d, trim %0d", phase_seen[0], phase_seen[1],
                 phase_seen[2], phase_seen[edges-1], read_value);

        // BREAKER RESULT
        // The event trips at step 3 and the open state loads and flips in
        // at parting (step 9). Each pole opens after the first sign change
        // of its current, which the turning phase brings within eight steps.
        register_read(16'h1009);
        check(read_value[0] == 1'b0, "breaker not open");
        register_read(16'h1004);
        check(read_value == 32'd0, "poles still arcing");
        check(arcing_first == 9 && arcing_steps >= 2 && arcing_steps <= 9, "arcing steps");
        check(zero_checks > 0 && zero_errors == 0, "pole_zero against the sign rule");
        check(arc_checks > 0 && arc_errors == 0, "arcing currents against the port matrix");
        $display("arcing currents checked %0d, mismatches %0d", arc_checks, arc_errors);
        check(zero_step[0] > 9 && zero_step[1] > 9 && zero_step[2] > 9, "pole_zero for every pole");
        check(zero_step[0] != zero_step[1] || zero_step[1] != zero_step[2], "pole zeros in one step only");
        check(zero_bits_seen == 32'h7, "pole_zero bit outside the poles");
        check(breaker_state == 32'd0 && arcing_set == 6'd0 && active_slot == 6'd1 && case_running,
              "capture status after the clearing");
        check(breaker_events == 16'd1 && late_zero_count == 16'd0, "capture counts");
        check(status_errors == 0, "arcing_set or breaker_state against the step");
        check(event_errors == 0 && events_taken == 1, "event lookup");
        check(wait_errors == 0 && wait_ticks >= 2 && flip_checks == 2, "case start");
        $display("case start: %0d ticks of the wait, then step 0 at the flip", wait_ticks);
        $display("pole zeros at steps %0d %0d %0d", zero_step[0], zero_step[1], zero_step[2]);
        register_read(16'h1006);
        check(read_value[0] && !read_value[3], "case not running or faulted");
        register_read(16'h1005);
        check(read_value == 32'd0, "conduct-on counted");
        check(loads == 2 && flips == 2, "load and flip count");
        check(tail_errors == 0 && tail_steps >= 7, "running tails against the pole zeros");
        register_read(16'h100D);
        check(read_value == 32'h0000_0007, "TAILS after the clearing");
        $display("tails ran in %0d steps", tail_steps);
        $display("loads %0d flips %0d aborts %0d", loads, flips, aborts);

        // OVERRUN
        @(posedge step_tick);
        engine_done <= 4'b1110;
        @(posedge step_tick);
        @(posedge clk);
        engine_done <= 4'hF;
        repeat (3) @(posedge clk);
        check(fault_latched, "overrun not latched");
        register_read(16'h0009);
        check(read_value == 32'd1, "overrun count");
        register_read(16'h0011);
        check(fault_flags == {read_value[31], 6'd0, read_value[8:0]} && fault_flags[6],
              "fault_flags against FAULT_LATCH");

        // HOLDOVER
        pps_on <= 1'b0;
        repeat (PERIOD + 600) @(posedge clk);
        register_read(16'h0003);
        check(!read_value[1] && read_value[2], "holdover not entered");
        repeat (4 * 1875) @(posedge clk);
        check(bad_length == 0, "step length in holdover");

        // RESET IN MID-STEP
        // A reset in the middle of the solve, then a register read in the
        // first cycle after it ends. Each block leaves reset on the second
        // edge after the domain reset falls.
        wait (step_cycle == 11'd700);
        @(posedge clk);
        rst <= 1'b1;
        repeat (10) @(posedge clk);
        check(fault_latched && dout == 32'd0 && !step_tick && !vbus_valid && !load_req &&
              dut.tail_running === 6'd0, "outputs during reset");
        rst <= 1'b0;
        repeat (2) @(posedge clk);
        reg_req <= 1'b1; reg_write <= 1'b0; reg_addr <= 16'h0011;
        @(posedge clk);
        reg_req <= 1'b0;
        repeat (2) @(posedge clk);
        check(reg_ack && reg_rdata[31] && reg_rdata[8], "first access after reset");
        register_read(16'h0002);
        check(read_value == 32'd0, "CONTROL not cleared by reset");
        register_read(16'h100D);
        check(read_value == 32'd0, "TAILS not cleared by reset");
        repeat (3000) @(posedge clk);
        check(!step_tick && !vbus_valid && !pinj_rd, "activity after reset with RUN clear");

        // SHIFT WRITES WHILE STOPPED
        register_write(16'h3000, 32'd21);
        register_write(16'h1003, 32'd33);
        register_read(16'h3000);
        check(read_value == 32'd21, "SOLVE_SHIFT write refused while stopped");
        register_read(16'h1003);
        check(read_value == 32'd33, "PORT_SHIFT write refused while stopped");
        register_read(16'h3002);
        check(read_value == 32'd0, "SHIFT_REFUSED set while stopped");
        check(shift_copies == {6'd21, 6'd21, 6'd21, 6'd33}, "shift copies not loaded while stopped");
        check(shift_changes == 0, "shift copies changed while RUN is set");

        // DIGITAL OUTPUT SOURCES
        // Every entry is acknowledged once by the digital I/O alone and reads
        // back its six bits, 0x1520 stays unused, and a reset clears them.
        for (k = 0; k < 32; k = k + 1) begin
            access_alone(1'b1, 16'h1500 + k, 32'hFFFF_FFC0 | (k ^ 6'h2A));
            if (acks != 1) begin
                $display("FAIL DOUT_SOURCE %0d write: %0d acknowledges", k, acks);
                source_errors = source_errors + 1;
            end
        end
        check_sources("read back", 6'h2A, 1'b0);
        access_alone(1'b1, 16'h1520, 32'h0000_003F);
        check(acks == 1, "write at 0x1520 not acknowledged once");
        access_alone(1'b0, 16'h1520, 32'd0);
        check(acks == 1 && ack_data == 32'd0, "0x1520 not acknowledged once with 0");
        @(posedge clk);
        rst <= 1'b1;
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        check_sources("after a reset", 6'd0, 1'b1);
        check(source_errors == 0, "DOUT_SOURCE reset value, read-back and acknowledge");

        // A second case closes the breaker again. The breaker logic's tables
        // are written anew after the reset, with operating times of one step,
        // the trip for step 1 and the close for step 10, after every pole has
        // stopped. The node tables have no reset and are kept.
        second_case <= 1'b1;
        register_write(16'h1300, 32'hC000_0000);
        register_write(16'h1301, {16'd1, 16'd1});
        register_write(16'h1100, {1'b1, 3'd0, 4'd0, 2'd0, 6'd0, 16'h0001});
        register_write(16'h1101, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
        register_write(16'h1102, {26'd0, 6'd63});
        register_write(16'h1104, {1'b1, 3'd0, 4'd0, 2'd0, 6'd1, 16'h0000});
        register_write(16'h1105, {2'd0, 6'd63, 6'd63, 6'd2, 6'd1, 6'd0});
        register_write(16'h1106, {26'd0, 6'd63});
        register_write(16'h1200, {2'b01, 7'd127, 7'd1});
        register_write(16'h1201, {2'b00, 7'd127, 7'd2});
        register_write(16'h1202, {2'b11, 7'd4, 7'd3});
        register_write(16'h1008, 32'd2);
        register_write(16'h1003, 32'd17);
        register_write(16'h3000, 32'd0);
        register_write(16'h1400, 32'd1);
        register_write(16'h1401, 32'h8000_0000);
        register_write(16'h1402, 32'd10);
        register_write(16'h1403, 32'h8000_0100);
        register_write(16'h0008, 32'h1000_0000);

        // Outputs 3 and 17 follow the breaker closed and open, 30 and 8 name
        // breakers 5 and 15, which are never present, and 0 and 5 keep DOUT
        // with other bits of their entries set.
        register_write(16'h1001, 32'hA5A5_0F0F);
        register_write(16'h1503, 32'h20);
        register_write(16'h1511, 32'h30);
        register_write(16'h151E, 32'h35);
        register_write(16'h1508, 32'h2F);
        register_write(16'h1500, 32'h0F);
        register_write(16'h1505, 32'h10);
        repeat (4) @(posedge clk);
        register_write(16'h0012, 32'd1);
        repeat (6) @(posedge clk);
        check(!fault_latched && dout == 32'hE5A7_0E07, "status outputs before the case");

        register_write(16'h1007, 32'd1);
        register_write(16'h0002, 32'd1);
        wait (step_number == 32'd1);
        check(dout == 32'hE5A5_0E0F, "status outputs with the breaker closed");
        wait (step_number == 32'd4);
        check(dout == 32'hE5A7_0E07 && breaker_state[0] == 1'b0, "status outputs after the parting");

        // The host word and one entry change while the case runs.
        register_write(16'h1001, 32'h5A5A_F0F0);
        register_write(16'h1505, 32'h20);
        repeat (20) @(posedge clk);
        check(dout[5] == 1'b0, "output 5 not following the open breaker");
        register_write(16'h1505, 32'h10);

        // Safe state with status outputs high, then re-armed
        repeat (20) @(posedge clk);
        hb_ok <= 2'b10;
        repeat (4) @(posedge clk);
        hb_ok <= 2'b11;
        repeat (200) @(posedge clk);
        check(fault_latched && dout == 32'd0, "status outputs not 0 with the fault latched");
        register_write(16'h0012, 32'd1);
        repeat (6) @(posedge clk);
        check(!fault_latched && dout == 32'h5A5A_F0F0, "status outputs after the re-arm");

        wait (step_number == 32'd13);
        check(dout == 32'h5A58_F0F8 && breaker_state[0] == 1'b1, "status outputs after the close");

        $display("digital outputs: %0d cycles compared, %0d errors, %0d latched cycles with a status output high, %0d status moves",
                 dout_checks, dout_errors, latched_high, status_moves);
        $display("output 3 rose %0d fell %0d, output 17 rose %0d fell %0d", line_rises[3], line_falls[3],
                 line_rises[17], line_falls[17]);
        check(dout_errors == 0 && dout_checks > 100000, "dout against DOUT, DOUT_SOURCE and breaker_state");
        check(move_errors == 0, "status outputs two cycles after the tick");
        check(line_rises[3] == 1 && line_falls[3] == 1 && line_rises[17] == 1 && line_falls[17] == 1 &&
              status_moves == 4, "status outputs through the trip and the close");
        check(latched_high > 100, "latched fault not seen with a status output high");

        if (errors == 0)
            $display("PASS tb_solver_core");
        else
            $display("FAIL tb_solver_core: %0d errors", errors);
        $finish;
    end

    // ARCING TRACE
    always @(posedge clk)
        if (step_tick && dut.breaker.arc_mask != 6'd0) begin
            $display("step %0d arcing set %b", step_number, dut.breaker.arc_mask);
            if (arcing_first < 0)
                arcing_first = step_number;
            arcing_steps = arcing_steps + 1;
        end

endmodule
