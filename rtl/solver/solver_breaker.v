// Breaker logic deciding commands, loads, bank flips and arcing poles.
module solver_breaker #(
    parameter DECIDE = 1600        // step cycle of the decision for the next step
) (
    input             clk,
    input             rst,

    input             run,
    input             step_tick,
    input      [10:0] step_cycle,
    input      [31:0] step_number,
    input      [31:0] din_level,

    output reg        load_req,
    output reg [5:0]  load_slot,
    output reg [3:0]  load_poleset,
    output reg        load_abort,
    input             load_busy,
    /* verilator lint_off UNUSEDSIGNAL */
    input             load_done,        // completion is taken from standby_valid
    /* verilator lint_on UNUSEDSIGNAL */
    input             standby_valid,
    input      [5:0]  standby_slot,
    output            bank_flip,
    output reg        bank_flipped,     // bank_flip a cycle late, for the loader

    output reg [5:0]  arc_mask,       // of the next step, final by COMMIT
    output reg [5:0]  arc_set,        // of the present step
    output reg [83:0] pole_nodes,     // driven from the position registers
    output reg [11:0] pole_tails,     // position k: tail at p in bit 2k, at q in bit 2k+1
    output     [5:0]  port_shift,
    input             pole_valid,
    input      [5:0]  pole_negative,  // sign of the full pole current, 0 counts as positive
    output reg [31:0] pole_zero,
    output reg [5:0]  tail_start,     // positions whose pole interrupts in this step
    output            tail_clear,
    input      [5:0]  tail_running,
    input      [5:0]  tail_ended,

    output reg [31:0] breaker_state,
    output reg [5:0]  active_slot,
    output reg [5:0]  arcing_set,
    output reg [15:0] breaker_events,
    output reg [15:0] late_zero_count,
    output reg        case_running,
    output            initial_wait,     // START taken, initial state not yet active
    output            wait_next,        // the next tick starts a step of that wait

    output reg        config_fault,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata
);

    localparam NONE = 2'd0, TRIP = 2'd1, CLOSE = 2'd2;
    localparam CLOSED = 2'd0, ARCING = 2'd1, OPEN = 2'd2;

    // HOST TABLES
    reg [61:0] map_entry [0:63];    // poleset, slot, pattern, six pole numbers
    reg [15:0] pole_table [0:47];   // tail flags, q, p
    reg [13:0] breaker_config [0:15]; // closed, exists, close and trip enables and lines
    reg [31:0] breaker_times [0:15];
    reg [31:0] event_step [0:31];
    reg [4:0]  event_action [0:31]; // close, breaker
    reg [31:0] event_valid;
    reg [5:0]  shift_reg;
    reg [15:0] load_steps;
    reg [31:0] conduct_on;
    reg        start_request, end_request;
    reg [26:0] map_low;
    reg [29:0] map_poles;
    assign port_shift = shift_reg;

    wire block_hit = reg_req && reg_addr[15:12] == 4'h1 && reg_addr[11:5] != 7'h28 &&
                     (reg_addr[11:2] != 10'd0 || reg_addr[1:0] == 2'd3);
    wire table_write = block_hit && reg_write;
    reg  [63:0] map_valid;
    integer t;
    always @(posedge clk) begin
        if (rst) begin
            map_valid <= 64'd0;
            for (t = 0; t < 16; t = t + 1)
                breaker_config[t] <= 14'd0;
            event_valid <= 32'd0;
        end else begin
            if (table_write && reg_addr[11:8] == 4'h1 && reg_addr[1:0] == 2'd2)
                map_valid[reg_addr[7:2]] <= map_low[26];
            if (table_write && reg_addr[11:8] == 4'h3 && !reg_addr[0])
                breaker_config[reg_addr[4:1]] <= {reg_wdata[31:28], reg_wdata[12:8], reg_wdata[4:0]};
            if (table_write && reg_addr[11:8] == 4'h4 && reg_addr[0])
                event_valid[reg_addr[5:1]] <= reg_wdata[31];
        end
        if (table_write && reg_addr[11:8] == 4'h4 && reg_addr[0])
            event_action[reg_addr[5:1]] <= {reg_wdata[8], reg_wdata[3:0]};
        if (table_write && reg_addr[11:8] == 4'h1 && reg_addr[1:0] == 2'd0)
            map_low <= {reg_wdata[31], reg_wdata[27:24], reg_wdata[21:16], reg_wdata[15:0]};
        if (table_write && reg_addr[11:8] == 4'h1 && reg_addr[1:0] == 2'd1)
            map_poles <= reg_wdata[29:0];
        if (table_write && reg_addr[11:8] == 4'h1 && reg_addr[1:0] == 2'd2)
            map_entry[reg_addr[7:2]] <= {map_low[25:0],
                                         reg_wdata[5:0], map_poles};
        if (table_write && reg_addr[11:8] == 4'h2 && reg_addr[7:0] < 8'd48)
            pole_table[reg_addr[5:0]] <= reg_wdata[15:0];
        if (table_write && reg_addr[11:8] == 4'h3 && reg_addr[0])
            breaker_times[reg_addr[4:1]] <= reg_wdata;
        if (table_write && reg_addr[11:8] == 4'h4 && !reg_addr[0])
            event_step[reg_addr[5:1]] <= reg_wdata;
    end

    // BREAKER AND POLE STATE
    reg [1:0]  contact [0:15];
    reg [1:0]  command [0:15];
    reg [15:0] timer [0:15];
    reg [47:0] conducting;
    reg [47:0] zero_seen;           // pole reached a zero in the last step
    reg [47:0] held_last;           // parted pole held by compensation in the last step
    reg [47:0] held_build;
    reg [47:0] negative_last;
    reg [15:0] parted_now;
    reg [31:0] din_last;            // level one cycle ago
    reg [31:0] din_rose;            // rising edges since the last decision took them
    reg [31:0] din_taken;           // edges this decision works on
    reg [15:0] event_trip, event_close;
    reg [4:0]  event_pointer;

    reg [15:0] closed_mask, open_mask, idle_mask, arcing_mask, initial_closed;
    integer i;
    always @(*) begin
        for (i = 0; i < 16; i = i + 1) begin
            closed_mask[i]    = contact[i] == CLOSED;
            open_mask[i]      = contact[i] == OPEN;
            arcing_mask[i]    = contact[i] == ARCING;
            idle_mask[i]      = command[i] == NONE;
            initial_closed[i] = breaker_config[i][13] && breaker_config[i][12];
        end
    end
    wire [15:0] target = closed_mask & idle_mask;

    // EVENT LOOKUP
    // The event at the pointer is compared with the next step number one
    // cycle ahead of its use in EVENTS.
    reg        event_hit, event_wait;
    reg [4:0]  event_act;
    reg [31:0] step_following;
    always @(posedge clk) begin
        step_following <= step_number + 32'd1;
        event_hit      <= event_valid[event_pointer] && event_step[event_pointer] == step_following;
        event_act      <= event_action[event_pointer];
    end

    // BANK STATE
    reg        case_started;        // an active state has flipped in
    reg        case_loading;
    reg        faulted;
    reg [15:0] active_pattern;
    reg [5:0]  active_number;       // slot of the active state
    reg [15:0] event_count;
    reg [35:0] active_poles;
    reg        tag_valid;
    reg [15:0] tag_age;             // ticks since the standby load was asked for
    reg [15:0] tag_pattern;
    reg [5:0]  tag_slot;
    reg [35:0] tag_poles;
    reg        flip_next;
    reg [31:0] conduct_base;        // CONDUCT_ON before the decision's CHECK
    reg [4:0]  parted_stay;         // parted breakers the active state has closed
    reg        counted;             // the decision's conduct-on count is already in
    reg [47:0] check_cut;           // poles cut by the decision's held-pole check
    reg [15:0] next_pattern;
    reg [35:0] next_poles;
    // A tick in the cycle that RUN falls flips nothing, since the host stop
    // drops the flip in that cycle.
    assign bank_flip = step_tick && flip_next && run;

    // The loader takes the flip from a register, so the gate above is not
    // pulled across the device towards it.
    always @(posedge clk)
        bank_flipped <= bank_flip;

    function useful;
        input [15:0] pattern;
        input [15:0] active;
        input [15:0] goal;
        input        started;
        begin
            useful = !(started && pattern == active) &&
                     ((pattern ^ active) & (pattern ^ goal)) == 16'd0;
        end
    endfunction

    function [3:0] breaker_of;
        input [5:0] pole;
        begin
            case (pole)
                6'd0: breaker_of = 4'd0;
                6'd1: breaker_of = 4'd0;
                6'd2: breaker_of = 4'd0;
                6'd3: breaker_of = 4'd1;
                6'd4: breaker_of = 4'd1;
                6'd5: breaker_of = 4'd1;
                6'd6: breaker_of = 4'd2;
                6'd7: breaker_of = 4'd2;
                6'd8: breaker_of = 4'd2;
                6'd9: breaker_of = 4'd3;
                6'd10: breaker_of = 4'd3;
                6'd11: breaker_of = 4'd3;
                6'd12: breaker_of = 4'd4;
                6'd13: breaker_of = 4'd4;
                6'd14: breaker_of = 4'd4;
                6'd15: breaker_of = 4'd5;
                6'd16: breaker_of = 4'd5;
                6'd17: breaker_of = 4'd5;
                6'd18: breaker_of = 4'd6;
                6'd19: breaker_of = 4'd6;
                6'd20: breaker_of = 4'd6;
                6'd21: breaker_of = 4'd7;
                6'd22: breaker_of = 4'd7;
                6'd23: breaker_of = 4'd7;
                6'd24: breaker_of = 4'd8;
                6'd25: breaker_of = 4'd8;
                6'd26: breaker_of = 4'd8;
                6'd27: breaker_of = 4'd9;
                6'd28: breaker_of = 4'd9;
                6'd29: breaker_of = 4'd9;
                6'd30: breaker_of = 4'd10;
                6'd31: breaker_of = 4'd10;
                6'd32: breaker_of = 4'd10;
                6'd33: breaker_of = 4'd11;
                6'd34: breaker_of = 4'd11;
                6'd35: breaker_of = 4'd11;
                6'd36: breaker_of = 4'd12;
                6'd37: breaker_of = 4'd12;
                6'd38: breaker_of = 4'd12;
                6'd39: breaker_of = 4'd13;
                6'd40: breaker_of = 4'd13;
                6'd41: breaker_of = 4'd13;
                6'd42: breaker_of = 4'd14;
                6'd43: breaker_of = 4'd14;
                6'd44: breaker_of = 4'd14;
                6'd45: breaker_of = 4'd15;
                6'd46: breaker_of = 4'd15;
                6'd47: breaker_of = 4'd15;
                default: breaker_of = 4'd0;
            endcase
        end
    endfunction

    function [2:0] slice3;
        input [47:0] value;
        input [3:0]  number;
        integer b;
        begin
            slice3 = 3'b000;
            for (b = 0; b < 16; b = b + 1)
                if ({28'd0, number} == b)
                    slice3 = value[3*b +: 3];
        end
    endfunction

    // DECISION SEQUENCE
    localparam IDLE = 4'd0, EVENTS = 4'd1, APPLY = 4'd2, SEARCH = 4'd3, FOUND = 4'd4,
               FLIP = 4'd5, MASK = 4'd6, CHECK = 4'd7, LOAD = 4'd8;
    reg [3:0]  state;
    reg [5:0]  index;
    reg        found;
    reg        found_all;           // the found entry holds every needed pole
    reg [5:0]  found_slot;
    reg [3:0]  found_set;
    reg [35:0] found_poles;
    reg [1:0]  next_contact;
    reg [1:0]  next_command;
    reg [15:0] next_timer;
    reg [2:0]  next_conducting;
    reg        trip_request, close_request;
    reg [47:0] held_next;
    reg [47:0] covered;
    reg        restart_allowed;
    reg [13:0] position_nodes [0:5];
    reg [1:0]  position_tails [0:5];
    wire [5:0] next_pole [0:7];
    wire [5:0] active_pole [0:7];
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : position
            assign next_pole[g]   = (g < 6) ? next_poles[6*(g%6) +: 6] : 6'd63;
            assign active_pole[g] = (g < 6) ? active_poles[6*(g%6) +: 6] : 6'd63;
        end
        for (g = 0; g < 6; g = g + 1) begin : nodes
            always @(*) begin
                pole_nodes[14*g +: 14] = position_nodes[g];
                pole_tails[2*g +: 2]   = position_tails[g];
            end
        end
    endgenerate
    wire [15:0] wanted = case_started ? target : initial_closed;

    reg [61:0] entry;
    reg [12:0] setting;             // of the breaker APPLY takes, read a cycle ahead
    reg [31:0] times;
    integer k;

    reg [4:0]  parted_count;
    reg [2:0]  zero_index, zero_position;
    reg        zero_active;
    reg [5:0]  zero_mask, zero_negative;
    reg        zero_take, zero_sign, zero_publish;
    reg        zero_crossed;
    reg [2:0]  crossed_position;
    reg [5:0]  crossed_pole;
    reg [31:0] zero_build;
    reg [5:0]  tail_build;
    reg [5:0]  zero_held;
    reg [5:0]  position_arcing;     // contacts of the position's breaker have parted
    reg        mask_go;
    reg        search_go, search_valid, compare_go, compare_valid;
    reg [61:0] search_entry, compare_entry;
    reg [47:0] needed;              // poles that still conduct in breakers the target has open
    reg [5:0]  needed_count;
    reg [2:0]  needed_next;
    reg        applied_go;          // a breaker was applied in the last cycle
    reg [3:0]  applied_breaker;
    reg [1:0]  applied_contact, applied_command;
    reg [2:0]  applied_conducting;
    reg        choose_go, choose_match;
    reg [5:0]  choose_hits;         // positions that hold a needed pole, each pole once
    reg [45:0] choose_entry;        // pole set, slot, positions
    reg [5:0]  entry_hits;
    reg [2:0]  hit_count;
    wire [63:0] needed_wide = {16'd0, needed};
    reg [2:0]  mask_slot;
    reg [5:0]  mask_pole;
    reg        stay_go;
    reg [5:0]  stay_build;
    reg [5:0]  arc_stay;            // arcing set of the next step if nothing flips
    wire [5:0] zero_pole = active_pole[zero_index];
    reg        parted;
    integer    u;

    // The wanted pattern and the flip tests are registered off the contacts.
    // Contacts and commands change only in APPLY, more than 64 cycles before
    // FLIP and LOAD read these registers. The loader's standby slot and the
    // flip's age test are registered as well, so only standby_valid reaches
    // FLIP straight from the loader. The tags change only in LOAD and the
    // age and case_started only at ticks, none of them next to FLIP.
    reg  [15:0] wanted_q;
    reg         tag_is_wanted, active_is_wanted, flip_pattern_ok;
    reg         standby_tagged, flip_ready;
    reg  [4:0]  parted_total;
    always @(posedge clk) begin
        wanted_q         <= wanted;
        standby_tagged   <= standby_slot == tag_slot;
        flip_ready       <= !case_started || (flip_pattern_ok && tag_age >= load_steps);
        parted_total     <= parted_count;
        tag_is_wanted    <= tag_pattern == wanted_q;
        active_is_wanted <= active_pattern == wanted_q;
        flip_pattern_ok  <= useful(tag_pattern, active_pattern, target, 1'b1) &&
                            (tag_pattern & open_mask) == 16'd0 &&
                            ((active_pattern & ~closed_mask) != 16'd0 ||
                             (~active_pattern & closed_mask & idle_mask) != 16'd0);
    end

    // INPUT EDGES
    // A rising edge of a debounced level is kept until a decision takes it,
    // so a pulse between two decisions, or one during the breaker walk, still
    // gives its command. The decision takes the edges as it enters APPLY.
    wire din_take = state == EVENTS && !event_wait && !event_hit;

    always @(posedge clk) begin
        din_last <= din_level;
        if (rst || end_request) begin
            din_rose  <= 32'd0;
            din_taken <= 32'd0;
        end else if (din_take) begin
            din_taken <= din_rose | (din_level & ~din_last);
            din_rose  <= 32'd0;
        end else begin
            din_rose  <= din_rose | (din_level & ~din_last);
        end
    end

    // One breaker takes two cycles: its state and tables are registered
    // first, so the table reads stay out of the update path.
    reg        apply_second;
    reg [1:0]  held_contact, held_command;
    reg [15:0] held_timer;          // already counted down when a command is pending
    reg        held_expire;
    reg [2:0]  held_conducting;
    reg        held_trip, held_close, held_present;
    reg [31:0] held_times;
    reg        check_pending;
    reg [15:0] check_timer;

    // The setting of the breaker that APPLY takes next is read a cycle
    // ahead, with a host write to that entry passed through, so the input
    // line select starts from a register. APPLY is entered from EVENTS with
    // index 0, and moves to the next breaker from its second cycle.
    wire [3:0] setting_index = (state == APPLY && apply_second) ? index[3:0] + 4'd1 : index[3:0];
    always @(posedge clk) begin
        if (rst)
            setting <= 13'd0;
        else if (table_write && reg_addr[11:8] == 4'h3 && !reg_addr[0] && reg_addr[4:1] == setting_index)
            setting <= {reg_wdata[30:28], reg_wdata[12:8], reg_wdata[4:0]};
        else
            setting <= breaker_config[setting_index][12:0];
    end

    always @(*) begin
        times = breaker_times[index[3:0]];
        trip_request  = event_trip[index[3:0]] || (setting[10] && din_taken[setting[4:0]]);
        close_request = event_close[index[3:0]] || (setting[11] && din_taken[setting[9:5]]);

        next_contact    = held_contact;
        next_command    = held_command;
        next_timer      = held_timer;
        next_conducting = held_conducting;
        parted = 1'b0;

        if (next_contact == ARCING) begin
            if (next_conducting == 3'b000)
                next_contact = OPEN;
        end

        if (next_command != NONE) begin
            if (held_expire) begin
                if (next_command == TRIP) begin
                    next_contact = (next_conducting == 3'b000) ? OPEN : ARCING;
                    parted       = 1'b1;
                end else begin
                    next_contact    = CLOSED;
                    next_conducting = 3'b111;
                end
                next_command = NONE;
            end
        end

        if (held_present && next_command == NONE) begin
            if (next_contact == CLOSED && held_trip) begin
                next_command = TRIP;
                next_timer   = held_times[15:0];
            end else if (next_contact == OPEN && held_close) begin
                next_command = CLOSE;
                next_timer   = held_times[31:16];
            end
        end

        needed_next = (applied_contact == CLOSED && applied_command == NONE) ? 3'b000 : applied_conducting;

        entry = map_entry[index];

        for (u = 0; u < 48; u = u + 1)
            held_next[u] = conducting[u] && !next_pattern[u/3];

        parted_count = 5'd0;
        for (u = 0; u < 16; u = u + 1)
            parted_count = parted_count + {4'd0, parted_now[u] && next_pattern[u]};
    end

    // MAP ENTRY CHOICE
    // An entry holds the needed poles when as many of its positions name a
    // needed pole as there are needed poles. A pole named twice counts once.
    integer h, j;
    always @(*) begin
        for (h = 0; h < 6; h = h + 1) begin
            entry_hits[h] = compare_entry[6*h +: 6] < 6'd48 && needed_wide[compare_entry[6*h +: 6]];
            for (j = 0; j < 6; j = j + 1)
                if (j < h && compare_entry[6*j +: 6] == compare_entry[6*h +: 6])
                    entry_hits[h] = 1'b0;
        end
        hit_count = 3'd0;
        for (h = 0; h < 6; h = h + 1)
            hit_count = hit_count + {2'd0, choose_hits[h]};
    end
    wire choose_holds = {3'd0, hit_count} == needed_count;

    // CONDUCT-ON COUNT
    // One adder serves the host stop, FLIP and CHECK. A stop after CHECK
    // starts again from the count before it. CHECK counts only for a flip,
    // and with RUN set, since a stop drops that flip and adds the active
    // state's count itself.
    wire [31:0] count_from = (state == LOAD || state == IDLE) ? conduct_base : conduct_on;
    wire [4:0]  count_add  = (state == CHECK && run) ? parted_total : parted_stay;
    wire [31:0] count_sum  = count_from + {27'd0, count_add};

    // DECISION RESET
    // The decision logic spreads over much of the core and folds its reset
    // into its enables, so it takes a registered copy of its own, released a
    // cycle after the tables. No request reaches it in that cycle.
    reg rst_decide;
    always @(posedge clk)
        rst_decide <= rst;

    always @(posedge clk) begin
        load_req     <= 1'b0;
        load_abort   <= 1'b0;
        config_fault <= 1'b0;
        if (rst_decide) begin
            conduct_on  <= 32'd0;
            event_count <= 16'd0;
            active_number <= 6'd0;
        end
        if (rst_decide || end_request) begin
            state         <= IDLE;
            case_started  <= 1'b0;
            case_loading  <= 1'b0;
            case_running  <= 1'b0;
            faulted       <= 1'b0;
            tag_valid     <= 1'b0;
            tag_age       <= 16'd0;
            flip_next     <= 1'b0;
            arc_mask      <= 6'd0;
            arc_stay      <= 6'd0;
            conducting    <= 48'd0;
            zero_seen     <= 48'd0;
            held_last     <= 48'd0;
            held_build    <= 48'd0;
            zero_active   <= 1'b0;
            zero_take     <= 1'b0;
            zero_crossed  <= 1'b0;
            zero_publish  <= 1'b0;
            zero_build    <= 32'd0;
            tail_build    <= 6'd0;
            mask_go       <= 1'b0;
            stay_go       <= 1'b0;
            counted       <= 1'b0;
            search_go     <= 1'b0;
            compare_go    <= 1'b0;
            choose_go     <= 1'b0;
            event_pointer <= 5'd0;
            load_abort    <= !rst_decide && tag_valid;
            for (k = 0; k < 16; k = k + 1) begin
                contact[k] <= OPEN;
                command[k] <= NONE;
            end
        end else if (start_request) begin
            // Case start: every breaker takes its initial state and the
            // initial pattern is loaded and flipped in at a tick. A decision
            // under way is dropped, so its walk writes back nothing it read
            // before START, and the next decision asks for the load.
            state         <= IDLE;
            case_started  <= 1'b0;
            case_loading  <= 1'b1;
            case_running  <= 1'b1;
            faulted       <= 1'b0;
            tag_valid     <= 1'b0;
            tag_age       <= 16'd0;
            flip_next     <= 1'b0;
            arc_mask      <= 6'd0;
            arc_stay      <= 6'd0;
            zero_seen     <= 48'd0;
            held_last     <= 48'd0;
            held_build    <= 48'd0;
            zero_active   <= 1'b0;
            zero_take     <= 1'b0;
            zero_crossed  <= 1'b0;
            zero_publish  <= 1'b0;
            zero_build    <= 32'd0;
            tail_build    <= 6'd0;
            mask_go       <= 1'b0;
            stay_go       <= 1'b0;
            counted       <= 1'b0;
            search_go     <= 1'b0;
            compare_go    <= 1'b0;
            choose_go     <= 1'b0;
            event_pointer <= 5'd0;
            load_abort    <= tag_valid;
            for (k = 0; k < 16; k = k + 1) begin
                contact[k] <= initial_closed[k] ? CLOSED : OPEN;
                command[k] <= NONE;
                conducting[3*k +: 3] <= initial_closed[k] ? 3'b111 : 3'b000;
            end
        end else if (!run && tag_valid) begin
            // Host stop: the load is cut, and with it a flip decided for the
            // coming tick. The arcing set and conduct-on count of the state
            // that stays active are taken at once, because the first tick
            // after RUN can come before MASK and CHECK have run again. They
            // then form the positions and held-pole check for that state. A
            // held-pole fault already raised for the dropped flip stays
            // reported, but its poles conduct again.
            load_abort <= 1'b1;
            tag_valid  <= 1'b0;
            if (flip_next) begin
                flip_next    <= 1'b0;
                next_pattern <= active_pattern;
                next_poles   <= active_poles;
                arc_mask     <= arc_stay;
                mask_go      <= 1'b0;
                stay_go      <= 1'b0;
                index        <= 6'd0;
                state        <= MASK;
                counted      <= 1'b1;
                conduct_on   <= count_sum;
                if (state == LOAD || state == IDLE)
                    conducting <= conducting | check_cut;
            end
        end else begin
            if (step_tick && tag_age != 16'hFFFF)
                tag_age <= tag_age + 16'd1;
            if (step_tick) begin
                if (flip_next) begin
                    active_pattern <= next_pattern;
                    active_poles   <= next_poles;
                    active_number  <= tag_slot;
                    case_started   <= 1'b1;
                    case_loading   <= 1'b0;
                    tag_valid      <= 1'b0;
                end
                flip_next <= 1'b0;
            end

            // Zeros of the present step's arcing poles, one position a cycle
            // with the pole number registered ahead of its update.
            if (pole_valid) begin
                zero_index    <= 3'd0;
                zero_active   <= 1'b1;
                zero_mask     <= arc_set & position_arcing;
                zero_negative <= pole_negative;
            end else if (zero_active) begin
                zero_index    <= zero_index + 3'd1;
                zero_position <= zero_index;
                zero_take     <= zero_index < 3'd6 && zero_mask[zero_index] && zero_pole < 6'd48;
                zero_held     <= zero_pole;
                zero_sign     <= zero_negative[zero_index];
                if (zero_index == 3'd7) begin
                    held_last   <= held_build;
                    held_build  <= 48'd0;
                    zero_active <= 1'b0;
                end
            end
            zero_publish <= zero_active && zero_index == 3'd7;
            if (zero_publish) begin
                zero_build <= 32'd0;
                tail_build <= 6'd0;
            end
            // Each map entry passes two registers ahead of its compare, the
            // first of them inside the block RAM.
            search_go    <= state == SEARCH;
            search_valid <= map_valid[index];
            search_entry <= entry;
            compare_go    <= search_go;
            compare_valid <= search_valid;
            compare_entry <= search_entry;

            // The needed poles of a breaker are taken a cycle after it is
            // applied, from copies of what it wrote, which keeps them off
            // the breaker update.
            applied_go <= 1'b0;
            if (applied_go) begin
                for (k = 0; k < 16; k = k + 1)
                    if ({28'd0, applied_breaker} == k)
                        needed[3*k +: 3] <= needed_next;
                needed_count <= needed_count + {5'd0, needed_next[0]} +
                                {5'd0, needed_next[1]} + {5'd0, needed_next[2]};
            end

            // The first entry of the pattern is kept until an entry that
            // holds every needed pole replaces it, and that one stays.
            choose_go    <= compare_go;
            choose_match <= compare_valid && compare_entry[51:36] == wanted_q;
            choose_hits  <= entry_hits;
            choose_entry <= {compare_entry[61:52], compare_entry[35:0]};
            if (choose_go && choose_match && (!found || (!found_all && choose_holds))) begin
                found       <= 1'b1;
                found_all   <= choose_holds;
                found_slot  <= choose_entry[41:36];
                found_set   <= choose_entry[45:42];
                found_poles <= choose_entry[35:0];
            end

            // The position's pole number is registered ahead of its lookups.
            mask_go   <= state == MASK && index < 6'd6;
            mask_slot <= index[2:0];
            mask_pole <= next_pole[index[2:0]];

            // SEARCH forms the arcing set that the active state will have if
            // nothing flips, through the same lookups, and takes it whole once
            // every position is in, so a tick never sees part of it. From the
            // tick to FLIP the next state is the active one, so next_pole,
            // held_next and parted_total already describe it.
            stay_go <= state == SEARCH && index < 6'd6;
            if (stay_go)
                stay_build[mask_slot] <= case_started && mask_pole < 6'd48 && held_next[mask_pole];
            if (state == SEARCH && index == 6'd7) begin
                arc_stay    <= stay_build;
                parted_stay <= parted_total;
            end
            if (mask_go) begin
                arc_mask[mask_slot]        <= case_started && mask_pole < 6'd48 && held_next[mask_pole];
                position_arcing[mask_slot] <= arcing_mask[breaker_of(mask_pole)];
                position_nodes[mask_slot]  <= (mask_pole < 6'd48) ? pole_table[mask_pole][13:0] : 14'h3FFF;
                position_tails[mask_slot]  <= (mask_pole < 6'd48) ? pole_table[mask_pole][15:14] : 2'b00;
                if (mask_pole < 6'd48)
                    covered[mask_pole] <= 1'b1;
            end

            // A sign change of a pole held in the last step is found in one
            // cycle and recorded in the next, which keeps the pole lookups
            // and the flag writes apart. The last position is recorded a
            // cycle before the flags are published.
            zero_crossed     <= zero_take && held_last[zero_held] && zero_sign != negative_last[zero_held];
            crossed_position <= zero_position;
            crossed_pole     <= zero_held;
            if (zero_take) begin
                negative_last[zero_held] <= zero_sign;
                held_build[zero_held]    <= 1'b1;
            end
            if (zero_crossed) begin
                zero_seen[crossed_pole]       <= 1'b1;
                tail_build[crossed_position]  <= 1'b1;
                if (crossed_pole < 6'd32)
                    zero_build[crossed_pole[4:0]] <= 1'b1;
            end

            case (state)
                IDLE: begin
                    index <= 6'd0;
                    if (run && !faulted && (case_started || case_loading) &&
                        step_cycle == DECIDE) begin
                        state      <= case_started ? EVENTS : SEARCH;
                        apply_second <= 1'b0;
                        event_wait   <= 1'b0;
                        event_trip  <= 16'd0;
                        event_close <= 16'd0;
                        parted_now  <= 16'd0;
                        found       <= 1'b0;
                        found_all   <= 1'b0;
                        needed      <= 48'd0;
                        needed_count <= 6'd0;
                    end
                end

                // Host events for the next step, in table order.
                // The lookup of a new pointer is ready one cycle after it
                // moves, so each event taken costs two cycles.
                EVENTS: begin
                    event_wait <= 1'b0;
                    if (event_wait) begin
                        state <= EVENTS;
                    end else if (event_hit) begin
                        if (event_act[4])
                            event_close[event_act[3:0]] <= 1'b1;
                        else
                            event_trip[event_act[3:0]] <= 1'b1;
                        event_pointer <= event_pointer + 5'd1;
                        event_wait    <= 1'b1;
                    end else begin
                        state <= APPLY;
                    end
                end

                // One breaker a cycle: zeros, operating instants, commands.
                APPLY: begin
                    apply_second <= !apply_second;
                    if (!apply_second) begin
                        held_contact    <= contact[index[3:0]];
                        held_command    <= command[index[3:0]];
                        held_timer      <= (command[index[3:0]] != NONE) ?
                                           timer[index[3:0]] - 16'd1 : timer[index[3:0]];
                        held_expire     <= timer[index[3:0]] == 16'd1;
                        held_conducting <= (contact[index[3:0]] == ARCING) ?
                                           slice3(conducting, index[3:0]) & ~slice3(zero_seen, index[3:0]) :
                                           slice3(conducting, index[3:0]);
                        held_trip       <= trip_request;
                        held_close      <= close_request;
                        held_present    <= setting[12];
                        held_times      <= times;
                        if (index == 6'd0)
                            restart_allowed <= 1'b1;
                        else if (check_pending && check_timer <= load_steps)
                            restart_allowed <= 1'b0;
                    end else begin
                        if (parted)
                            parted_now[index[3:0]] <= 1'b1;
                        if (held_command != NONE && held_expire)
                            event_count <= event_count + 16'd1;
                        check_pending <= next_command != NONE;
                        check_timer   <= next_timer;
                        contact[index[3:0]] <= next_contact;
                        command[index[3:0]] <= next_command;
                        timer[index[3:0]]   <= next_timer;
                        for (k = 0; k < 16; k = k + 1)
                            if ({28'd0, index[3:0]} == k) begin
                                conducting[3*k +: 3] <= next_conducting;
                                zero_seen[3*k +: 3]  <= 3'b000;
                            end
                        applied_go         <= 1'b1;
                        applied_breaker    <= index[3:0];
                        applied_contact    <= next_contact;
                        applied_command    <= next_command;
                        applied_conducting <= next_conducting;
                        index <= index + 6'd1;
                        if (index == 6'd15) begin
                            state    <= SEARCH;
                            index    <= 6'd0;
                        end
                    end
                end

                // Slot of the target pattern.
                SEARCH: begin
                    if (index == 6'd0 && case_started && check_pending && check_timer <= load_steps)
                        restart_allowed <= 1'b0;
                    index <= index + 6'd1;
                    if (index == 6'd63)
                        state <= FOUND;
                end

                // The last entry's choice is registered as FOUND leaves.
                FOUND: begin
                    if (!search_go && !compare_go)
                        state <= FLIP;
                end

                // Without a flip the arcing set and conduct-on count are
                // taken here whole, so a tick that a short host stop brings
                // into MASK or CHECK sees both.
                FLIP: begin
                    if (!found) begin
                        faulted      <= 1'b1;
                        config_fault <= 1'b1;
                        state        <= IDLE;
                    end else begin
                        if (tag_valid && standby_valid && standby_tagged && flip_ready) begin
                            flip_next    <= 1'b1;
                            next_pattern <= tag_pattern;
                            next_poles   <= tag_poles;
                        end else begin
                            next_pattern <= active_pattern;
                            next_poles   <= active_poles;
                            arc_mask     <= arc_stay;
                            conduct_on   <= count_sum;
                            counted      <= 1'b1;
                        end
                        state <= MASK;
                    end
                end

                // Poles held by compensation in the next step, one position
                // a cycle.
                MASK: begin
                    if (index == 6'd0)
                        covered <= 48'd0;
                    index <= index + 6'd1;
                    if (index == 6'd6)
                        state <= CHECK;
                end

                CHECK: begin
                    if (case_started && (held_next & ~covered) != 48'd0) begin
                        config_fault <= 1'b1;
                        conducting   <= conducting & ~(held_next & ~covered);
                    end
                    check_cut    <= case_started ? held_next & ~covered : 48'd0;
                    if (!counted) begin
                        conduct_base <= conduct_on;
                        conduct_on   <= count_sum;
                    end
                    counted <= 1'b0;
                    state <= LOAD;
                end

                // A standby that is not the wanted state is dropped when the
                // replacement can still be resident in time, and the new
                // load is asked for at the next decision.
                LOAD: begin
                    if (tag_valid && !flip_next && !tag_is_wanted && restart_allowed) begin
                        load_abort <= 1'b1;
                        tag_valid  <= 1'b0;
                    end else if (run && !tag_valid && !flip_next && !load_busy &&
                                 !(case_started && active_is_wanted)) begin
                        load_req     <= 1'b1;
                        tag_age      <= 16'd0;
                        load_slot    <= found_slot;
                        load_poleset <= found_set;
                        tag_valid    <= 1'b1;
                        tag_pattern  <= wanted_q;
                        tag_slot     <= found_slot;
                        tag_poles    <= found_poles;
                    end
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // POLE ZERO FLAGS
    // Every flag of a step rises in one cycle, nine cycles after pole_valid,
    // and falls with the next tick.
    always @(posedge clk) begin
        if (rst_decide || end_request || start_request || !run || step_tick) begin
            pole_zero  <= 32'd0;
            tail_start <= 6'd0;
        end else if (zero_publish) begin
            pole_zero  <= zero_build;
            tail_start <= tail_build;
        end
    end

    // TAILS
    // The tails live in the compensation unit. A case start or a host stop
    // ends them, and only reset and START clear the count.
    reg [7:0] tails_cut;
    reg [2:0] cut_now;
    reg [8:0] cut_sum;
    integer   e;
    assign tail_clear = start_request || !run;
    always @(*) begin
        cut_now = 3'd0;
        for (e = 0; e < 6; e = e + 1)
            cut_now = cut_now + {2'd0, tail_ended[e]};
        cut_sum = {1'b0, tails_cut} + {6'd0, cut_now};
    end
    always @(posedge clk) begin
        if (rst || start_request)
            tails_cut <= 8'd0;
        else
            tails_cut <= cut_sum[8] ? 8'hFF : cut_sum[7:0];
    end

    // PRESENT ARCING SET
    // A tick in the cycle RUN falls flips nothing, so it takes the set of the
    // state that stays active.
    always @(posedge clk) begin
        if (rst)
            arc_set <= 6'd0;
        else if (step_tick)
            arc_set <= (flip_next && !run) ? arc_stay : arc_mask;
    end

    // CAPTURE STATUS
    // Taken with each tick, so a record made at the next tick sees the step
    // whose voltages it carries. A tick in the cycle RUN falls takes none,
    // as it flips nothing. case_running always equals the OR of
    // case_started and case_loading but has its own register, so the SDRAM
    // side's copy leaves from a flop and shares no gate with the decision.
    assign initial_wait = case_loading;
    assign wait_next    = case_loading && !flip_next;
    always @(posedge clk) begin
        if (rst) begin
            breaker_state   <= 32'd0;
            active_slot     <= 6'd0;
            arcing_set      <= 6'd0;
            breaker_events  <= 16'd0;
            late_zero_count <= 16'd0;
        end else if (step_tick && run) begin
            breaker_state   <= {arcing_mask, closed_mask};
            active_slot     <= flip_next ? tag_slot : active_number;
            arcing_set      <= arc_mask;
            breaker_events  <= event_count;
            late_zero_count <= conduct_on[15:0];
        end
    end

    // REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            shift_reg     <= 6'd0;
            load_steps    <= 16'd23;
            start_request <= 1'b0;
            end_request   <= 1'b0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else begin
            start_request <= table_write && reg_addr[11:0] == 12'h007 && reg_wdata[0];
            end_request   <= table_write && reg_addr[11:0] == 12'h007 && reg_wdata[1];
            if (table_write && reg_addr[11:0] == 12'h003)
                shift_reg <= reg_wdata[5:0];
            if (table_write && reg_addr[11:0] == 12'h008)
                load_steps <= reg_wdata[15:0];
            reg_ack   <= block_hit;
            reg_rdata <= 32'd0;
            if (block_hit && !reg_write)
                case (reg_addr[11:0])
                    12'h003: reg_rdata <= {26'd0, shift_reg};
                    12'h004: reg_rdata <= {26'd0, arc_set};
                    12'h005: reg_rdata <= conduct_on;
                    12'h006: reg_rdata <= {10'd0, tag_slot, 12'd0, faulted, tag_valid,
                                           case_loading, case_started};
                    12'h008: reg_rdata <= {16'd0, load_steps};
                    12'h009: reg_rdata <= {16'd0, closed_mask};
                    12'h00A: reg_rdata <= {16'd0, active_pattern};
                    12'h00B: reg_rdata <= {16'd0, event_count};
                    12'h00C: reg_rdata <= {26'd0, active_number};
                    12'h00D: reg_rdata <= {16'd0, tails_cut, 2'd0, tail_running};
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule
