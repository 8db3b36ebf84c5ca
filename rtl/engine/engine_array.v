// Four machine engines sharing one program and sequencer, with their register block.
module engine_array (
    input  wire         clk,
    input  wire         rst,

    // STEP STROBES
    input  wire         step_tick,
    input  wire [10:0]  step_cycle,
    input  wire         step_wait,      // step of a case waiting for its initial state

    // BREAKER LOGIC
    input  wire [31:0]  pole_zero,

    // V BUS
    input  wire         vbus_valid,
    // The V bus always carries an even node first, so bit 0 is not decoded.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]   vbus_node,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [35:0]  vbus_v0,
    input  wire [35:0]  vbus_v1,

    // PARTIAL INJECTION READ
    input  wire         pinj_rd,
    input  wire [6:0]   pinj_addr,
    output wire [63:0]  pinj_data0,
    output wire [63:0]  pinj_data1,
    output wire [63:0]  pinj_data2,
    output wire [63:0]  pinj_data3,

    // ELEMENT-CURRENT BUS
    output reg          ibus_valid,
    output reg  [7:0]   ibus_index,
    output reg  [35:0]  ibus_data,

    // REGISTER BUS
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_ack,

    output reg          overrun,
    output wire         at_end
);

    localparam [3:0] OP_INJ = 4'd6;
    localparam [3:0] OP_PUB = 4'd7;
    localparam [3:0] OP_STZ = 4'd8;
    localparam [3:0] OP_END = 4'd15;

    localparam [10:0] ENGINE_START_RESET = 11'd1356;

    // RESETS
    // The sequencer and each engine take their own copy of the domain reset,
    // so an engine's reset net stays inside its quarter of the row.
    wire       rst_sequencer;
    wire [3:0] rst_engine;

    reset_local sequencer_reset (.clk(clk), .rst_in(rst), .rst_out(rst_sequencer));

    // CONTROL REGISTERS
    reg         run;
    reg  [10:0] engine_start;
    reg         sticky_overrun;
    reg         sticky_refused;
    reg         sticky_overflow;

    // SEQUENCER
    reg         armed;
    reg         done;
    reg         fetching;
    reg  [8:0]  pc;
    reg         read_valid;
    reg         issue_valid;
    reg  [63:20] issue_word;         // bits 19:0 are zero
    reg         issue_inj;
    reg         walk_active;
    reg  [8:0]  fifo_count;
    wire        fifo_full = fifo_count[8];

    reg  [10:0] start_cycle;        // ENGINE_START - 3 of the present step
    reg         start_at_tick;      // ENGINE_START is 3

    wire [63:0] prog_q;
    wire        issue_end = issue_valid && issue_word[63:60] == OP_END;
    wire        stop      = issue_end || step_tick;
    // A step that waits for the case's initial state is never armed, so
    // RUN set before the case start takes effect at the tick of step 0.
    wire        arm_now   = step_tick ? run && !step_wait : armed;
    // Each step takes ENGINE_START as it stands in its tick cycle, so a write
    // in mid-step can neither skip the start nor fetch the program twice. The
    // compare is kept in slices of two bits, one LUT each, so that synthesis
    // can't deepen the start decode by sharing it with other logic.
    (* keep *)
    wire [5:0]  start_match = {step_cycle[10]    == start_cycle[10],
                               step_cycle[9:8]   == start_cycle[9:8],
                               step_cycle[7:6]   == start_cycle[7:6],
                               step_cycle[5:4]   == start_cycle[5:4],
                               step_cycle[3:2]   == start_cycle[3:2],
                               step_cycle[1:0]   == start_cycle[1:0]};
    wire        start     = !walk_active && (step_tick ? run && !step_wait && start_at_tick
                                                       : armed && &start_match);

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer) begin
            armed          <= 1'b0;
            done           <= 1'b0;
            fetching       <= 1'b0;
            pc             <= 9'd0;
            read_valid     <= 1'b0;
            issue_valid    <= 1'b0;
            overrun        <= 1'b0;
        end else begin
            overrun <= step_tick && armed && !done;

            if (step_tick) begin
                armed <= arm_now;
                done  <= 1'b0;
            end else if (issue_end) begin
                done  <= 1'b1;
            end

            if (start) begin
                fetching <= 1'b1;
                pc       <= 9'd0;
            end else begin
                if (stop)
                    fetching <= 1'b0;
                if (fetching)
                    pc <= pc + 9'd1;
            end

            // Both words fetched behind END are dropped.
            read_valid  <= fetching && !stop;
            issue_valid <= read_valid && !stop;
        end

    // The program word is registered once before it fans out to the engines,
    // with the INJ decode that steers their port map reads.
    always @(posedge clk) begin
        issue_word <= prog_q[63:20];
        issue_inj  <= prog_q[63:60] == OP_INJ;
        // A stopped scheduler holds step_cycle at 0, so a start in the tick
        // cycle leaves a copy that no step_cycle can match.
        if (step_tick)
            start_cycle <= start_at_tick ? 11'h7FF : engine_start - 11'd3;
    end

    // Only MUL to PUB enter the datapath, so NOP, END and the unused codes do nothing.
    wire issue_exec = issue_valid && issue_word[63:60] != 4'd0 && issue_word[63:60] <= OP_PUB;

    // STZ samples the whole flag word at the end of its issue cycle. Each
    // engine picks its own flag in stage 2, where its P[b] arrives, so the
    // word is carried along with the instruction until then.
    wire issue_core = issue_exec || (issue_valid && issue_word[63:60] == OP_STZ);
    reg  [31:0] pole_word0, pole_word1, pole_word2;

    always @(posedge clk) begin
        pole_word0 <= pole_zero;
        pole_word1 <= pole_word0;
        pole_word2 <= pole_word1;
    end

    assign at_end = done;

    // CONTROL PIPELINE
    // Mirrors stages 0 to 10 of engine_core for the shared port schedule.
    reg  [10:0] stage_valid;
    reg  [3:0]  stage_op  [0:10];
    integer     k;

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer)
            stage_valid <= 11'd0;
        else
            stage_valid <= {stage_valid[9:0], issue_core};

    always @(posedge clk) begin
        stage_op[0] <= issue_word[63:60];
        for (k = 1; k <= 10; k = k + 1)
            stage_op[k] <= stage_op[k-1];
    end

    // BUSY is registered from the next state of each of its terms, so it
    // equals their OR in every cycle without the OR in the host paths.
    reg  busy;

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer)
            busy <= 1'b0;
        else
            busy <= start || ((fetching || read_valid) && !stop) || issue_core ||
                    stage_valid[9:0] != 10'd0;

    // REGISTER ACCESS
    localparam [1:0] AREA_CONTROL = 2'd0;
    localparam [1:0] AREA_P       = 2'd1;
    localparam [1:0] AREA_D       = 2'd2;
    localparam [1:0] AREA_PROGRAM = 2'd3;

    reg         req_pending;
    reg         req_write;
    reg  [1:0]  req_engine;
    reg  [11:0] req_offset;
    reg  [31:0] req_wdata;
    reg  [1:0]  read_phase;
    reg         host_rd;
    /* verilator lint_off PROCASSINIT */
    reg  [3:0]  host_p_we = 4'd0;   // one per engine, no reset
    /* verilator lint_on PROCASSINIT */
    reg  [3:0]  host_d_we;
    reg  [8:0]  host_addr;
    reg         host_map_we;
    reg  [31:0] stage_word [0:2];

    wire [1:0]  req_area   = req_offset[11:10];
    wire [8:0]  p_entry    = req_offset[9:1];
    wire        last_word  = req_area == AREA_D ? req_offset[1:0] == 2'd3 : req_offset[0];

    // Offsets 0x000 to 0x3FF hold the three control registers at 0x000 to
    // 0x002 and the port map at 0x100 to 0x17F. The rest reads zero.
    wire        control_hit = req_area == AREA_CONTROL && req_offset[9:2] == 8'd0 &&
                              req_offset[1:0] != 2'd3;
    wire        map_hit     = req_area == AREA_CONTROL && req_offset[9:7] == 3'b010;

    // PARKED P WRITES
    // The program can read one P entry for longer than the sequencer waits
    // for an acknowledge, so a P write that can't land at once is
    // acknowledged and parked. Parked writes land in order, each in the first
    // cycle in which no instruction reads its entry, and a new write lands
    // directly only when none is parked. Entries are read only while the
    // program runs, at most 511 cycles of a step, and the sequencer takes at
    // least 13 cycles an access, so no more than 40 writes are ever parked.
    // The queue has no reset, so a write acknowledged before a solver-domain
    // reset still lands.
    localparam PARK_LOG2 = 6;

    wire [35:0] req_p_data = {stage_word[0][17:0], req_wdata[17:0]};
    wire [46:0] req_park   = {req_engine, p_entry, req_p_data};

    reg  [46:0] park_word [0:(1 << PARK_LOG2) - 1];     // engine, entry, data
    /* verilator lint_off PROCASSINIT */
    reg  [PARK_LOG2:0] park_head  = {(PARK_LOG2 + 1){1'b0}};
    reg  [PARK_LOG2:0] park_after = {{PARK_LOG2{1'b0}}, 1'b1};    // park_head + 1
    reg  [PARK_LOG2:0] park_tail  = {(PARK_LOG2 + 1){1'b0}};
    /* verilator lint_on PROCASSINIT */
    reg  [46:0] park_first;             // copy of the entry at park_head
    reg  [8:0]  land_entry;
    reg  [35:0] land_data;

    wire        parked      = park_head != park_tail;
    wire        park_single = park_after == park_tail;
    wire        park_full   = park_head[PARK_LOG2] != park_tail[PARK_LOG2] &&
                              park_head[PARK_LOG2-1:0] == park_tail[PARK_LOG2-1:0];

    // A write lands a cycle after its grant, when the issued word is in
    // stage 0. STZ counts too, because it reads P[b] for its pole number.
    // The head entry sits in a register of its own, so both compares start
    // from flip-flops.
    wire        head_collide = issue_core && (issue_word[57:49] == park_first[44:36] ||
                                              issue_word[46:38] == park_first[44:36]);
    wire        req_collide  = issue_core && (issue_word[57:49] == p_entry ||
                                              issue_word[46:38] == p_entry);
    wire        pr_collide   = fetching && pc == p_entry;

    // Short of a full queue a P write is always taken, landing or parked.
    wire        p_write_last = req_pending && req_write && req_area == AREA_P && last_word;
    wire        take_p_write = p_write_last && !park_full;
    wire        land_parked  = parked && !head_collide;
    wire        land_request = !parked && p_write_last && !req_collide;
    wire        park_request = take_p_write && (parked || req_collide);

    always @(posedge clk) begin
        host_p_we <= {4{land_parked || land_request}} & (4'd1 << (parked ? park_first[46:45] : req_engine));
        {land_entry, land_data} <= parked ? park_first[44:0] : req_park[44:0];

        // The tail slot is free or, with a full queue, holds the head, whose
        // copy is in park_first, so every last P word is written there
        // without waiting for the parking decision.
        if (p_write_last)
            park_word[park_tail[PARK_LOG2-1:0]] <= req_park;
        if (park_request)
            park_tail <= park_tail + 1'b1;

        // A write that parks in the cycle in which the last parked one lands
        // becomes the new head.
        if (!parked || land_parked)
            park_first <= !parked || park_single ? req_park : park_word[park_after[PARK_LOG2-1:0]];
        if (land_parked) begin
            park_head  <= park_after;
            park_after <= park_after + 1'b1;
        end
    end

    wire        grant_pr_write = req_pending && req_write && req_area == AREA_PROGRAM &&
                                 last_word && !pr_collide;
    wire        grant_d_write  = req_pending && req_write && req_area == AREA_D &&
                                 last_word && !busy && !parked;
    // The map is read at issue, so the host waits for an idle array, and for
    // the end of the reset walk that loads every entry with 127.
    wire        grant_map_write = req_pending && req_write && map_hit && !busy && !walk_active;
    wire        grant_read     = req_pending && !req_write &&
                                 (req_area != AREA_CONTROL || map_hit) &&
                                 read_phase == 2'd0 && !busy && !parked && !(map_hit && walk_active);
    wire        do_stage       = req_pending && req_write && req_area != AREA_CONTROL &&
                                 !last_word;
    wire        do_control     = req_pending && req_area == AREA_CONTROL && !map_hit;

    wire [71:0] host_d_data  = {stage_word[1][3:0], stage_word[0], req_wdata[3:0], stage_word[2]};
    wire [63:0] host_pr_data = {req_wdata, stage_word[0]};

    wire [35:0] host_p_q [0:3];
    wire [71:0] host_d_q [0:3];
    wire [6:0]  host_map_q [0:3];

    reg  [31:0] control_rdata;
    always @(*)
        case (control_hit ? req_offset[1:0] : 2'd3)
            2'd0:    control_rdata = {31'd0, run};
            2'd1:    control_rdata = {21'd0, engine_start};
            2'd2:    control_rdata = {27'd0, sticky_overflow, sticky_refused,
                                      sticky_overrun, walk_active, busy};
            default: control_rdata = 32'd0;
        endcase

    reg  [35:0] p_word;
    reg  [71:0] d_word;
    reg  [31:0] read_word;
    reg  [63:0] prog_word;

    always @(*) begin
        p_word = host_p_q[req_engine];
        d_word = host_d_q[req_engine];
        case (req_area)
            AREA_P:
                read_word = req_offset[0] ? {{14{p_word[17]}}, p_word[17:0]}
                                          : {{14{p_word[35]}}, p_word[35:18]};
            AREA_CONTROL:
                read_word = {25'd0, host_map_q[req_engine]};
            AREA_D:
                case (req_offset[1:0])
                    2'd0:    read_word = d_word[67:36];
                    2'd1:    read_word = {{28{d_word[71]}}, d_word[71:68]};
                    2'd2:    read_word = d_word[31:0];
                    default: read_word = {{28{d_word[35]}}, d_word[35:32]};
                endcase
            default:
                read_word = req_offset[0] ? prog_word[63:32] : prog_word[31:0];
        endcase
    end

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer) begin
            req_pending     <= 1'b0;
            reg_ack         <= 1'b0;
            read_phase      <= 2'd0;
            host_rd         <= 1'b0;
            host_d_we       <= 4'd0;
            host_map_we     <= 1'b0;
            run             <= 1'b0;
            engine_start    <= ENGINE_START_RESET;
            start_at_tick   <= 1'b0;
            sticky_overrun  <= 1'b0;
            sticky_refused  <= 1'b0;
            sticky_overflow <= 1'b0;
        end else begin
            reg_ack   <= 1'b0;
            host_rd   <= grant_read;
            host_d_we <= {4{grant_d_write}} & (4'd1 << req_engine);
            host_map_we <= grant_map_write;

            if (reg_req && !req_pending && reg_addr[15:14] == 2'b01)
                req_pending <= 1'b1;

            if (do_control) begin
                if (req_write && control_hit)
                    case (req_offset[1:0])
                        2'd0: run          <= req_wdata[0];
                        2'd1: begin
                            engine_start  <= req_wdata[10:0];
                            start_at_tick <= req_wdata[10:0] == 11'd3;
                        end
                        2'd2: begin
                            if (req_wdata[2]) sticky_overrun  <= 1'b0;
                            if (req_wdata[3]) sticky_refused  <= 1'b0;
                            if (req_wdata[4]) sticky_overflow <= 1'b0;
                        end
                        default: ;
                    endcase
                reg_rdata   <= control_rdata;
                reg_ack     <= 1'b1;
                req_pending <= 1'b0;
            end

            if (do_stage || take_p_write || grant_pr_write || grant_d_write ||
                grant_map_write) begin
                reg_rdata   <= 32'd0;
                reg_ack     <= 1'b1;
                req_pending <= 1'b0;
            end

            if (grant_read)
                read_phase <= 2'd1;
            else if (read_phase != 2'd0 && read_phase != 2'd3)
                read_phase <= read_phase + 2'd1;
            else if (read_phase == 2'd3) begin
                read_phase  <= 2'd0;
                reg_rdata   <= read_word;
                reg_ack     <= 1'b1;
                req_pending <= 1'b0;
            end

            // Stickies set after the clears so a new event is never lost.
            if (overrun)
                sticky_overrun <= 1'b1;
            if (pinj_rd && busy && !walk_active)
                sticky_refused <= 1'b1;
            if (stage_valid[10] && stage_op[10] == OP_PUB && fifo_full)
                sticky_overflow <= 1'b1;
        end

    always @(posedge clk) begin
        if (reg_req && !req_pending) begin
            req_write  <= reg_write;
            req_engine <= reg_addr[13:12];
            req_offset <= reg_addr[11:0];
            req_wdata  <= reg_wdata;
            // memory entry of the request, decoded with its offset
            case (reg_addr[11:10])
                AREA_P:  host_addr <= reg_addr[9:1];
                AREA_D:  host_addr <= {1'b0, reg_addr[9:2]};
                default: host_addr <= {2'b00, reg_addr[6:0]};
            endcase
        end
        if (do_stage)
            stage_word[req_area == AREA_D ? req_offset[1:0] : 2'd0] <= req_wdata;
        if (read_phase == 2'd1)
            prog_word <= prog_q;
    end

    // PROGRAM MEMORY
    // Two halves so the host writes a whole instruction in one cycle.
    engine_ram #(.WIDTH(64), .DEPTH_LOG2(9)) program_ram (
        .clk(clk), .we(grant_pr_write), .waddr(p_entry), .wdata(host_pr_data),
        .raddr(fetching ? pc : p_entry), .q(prog_q));

    // PORT SCHEDULE
    // INJ owns the port while it is in flight. The assembler is served only
    // while no instruction is in flight and the ibus queue takes what is left.
    reg  [6:0]  walk_addr;
    reg  [7:0]  fifo_wr;
    reg  [7:0]  fifo_rd;
    reg         pop_q;
    reg  [2:0]  words_left;
    reg         asm_q;
    reg  [6:0]  asm_addr_q;
    reg         asm_zero_q;

    // Stage 7 and 10 decodes are registered from stages 6 and 9 because
    // they steer the port addresses of all four engines.
    reg  inj_read, inj_write, pub_ready;

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer) begin
            inj_read  <= 1'b0;
            inj_write <= 1'b0;
            pub_ready <= 1'b0;
        end else begin
            inj_read  <= stage_valid[6] && stage_op[6] == OP_INJ;
            inj_write <= stage_valid[9] && stage_op[9] == OP_INJ;
            pub_ready <= stage_valid[9] && stage_op[9] == OP_PUB;
        end

    wire asm_read  = pinj_rd && !busy && !walk_active;
    wire pop       = fifo_count != 9'd0 && words_left <= 3'd2 && !pop_q &&
                     !inj_read && !asm_read;
    wire pub_write = pub_ready && !fifo_full;

    // Each engine substitutes its own node for an INJ address.
    wire [8:0] port_raddr = asm_read ? {2'b00, pinj_addr} : {1'b1, fifo_rd};

    wire       port_clear = walk_active || asm_q;
    wire       port_we    = port_clear || inj_write || pub_write;
    wire [8:0] port_waddr = walk_active ? {2'b00, walk_addr} :
                            asm_q       ? {2'b00, asm_addr_q} :
                                          {1'b1, fifo_wr};

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer) begin
            walk_active <= 1'b1;
            walk_addr   <= 7'd0;
            fifo_wr     <= 8'd0;
            fifo_rd     <= 8'd0;
            fifo_count  <= 9'd0;
            pop_q       <= 1'b0;
            asm_q       <= 1'b0;
            asm_zero_q  <= 1'b1;
        end else begin
            if (walk_active) begin
                walk_addr <= walk_addr + 7'd1;
                if (walk_addr == 7'd127)
                    walk_active <= 1'b0;
            end

            if (pub_write)
                fifo_wr <= fifo_wr + 8'd1;
            if (pop)
                fifo_rd <= fifo_rd + 8'd1;
            fifo_count <= fifo_count + {8'd0, pub_write} - {8'd0, pop};
            pop_q      <= pop;

            // A read on the edge that clears the same entry returns zero.
            asm_q      <= asm_read;
            asm_zero_q <= !asm_read || (asm_q && asm_addr_q == pinj_addr);
        end

    always @(posedge clk)
        asm_addr_q <= pinj_addr;

    // ENGINES
    wire [71:0] port_q [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : engine
            reset_local engine_reset (.clk(clk), .rst_in(rst), .rst_out(rst_engine[e]));

            engine_core core (
                .clk         (clk),
                .rst         (rst_engine[e]),
                .issue_valid (issue_core),
                .issue_word  (issue_word[63:20]),
                .issue_inj   (issue_inj),
                .pole_word   (pole_word2),
                .vbus_valid  (vbus_valid),
                .vbus_pair   (vbus_node[6:1]),
                .vbus_v0     (vbus_v0),
                .vbus_v1     (vbus_v1),
                .host_rd     (host_rd),
                .host_addr   (host_p_we[e] ? land_entry : host_addr),
                .host_p_we   (host_p_we[e]),
                .host_p_data (land_data),
                .host_d_we   (host_d_we[e]),
                .host_d_data (host_d_data),
                .host_p_q    (host_p_q[e]),
                .host_d_q    (host_d_q[e]),
                .map_we      (walk_active || (host_map_we && req_engine == e)),
                .map_waddr   (walk_active ? walk_addr : req_offset[6:0]),
                .map_wdata   (walk_active ? 7'd127 : req_wdata[6:0]),
                .host_map_q  (host_map_q[e]),
                .port_inj_read  (inj_read),
                .port_inj_write (inj_write),
                .port_raddr  (port_raddr),
                .port_we     (port_we),
                .port_clear  (port_clear),
                .port_waddr  (port_waddr),
                .port_q      (port_q[e])
            );
        end
    endgenerate

    assign pinj_data0 = asm_zero_q ? 64'd0 : port_q[0][63:0];
    assign pinj_data1 = asm_zero_q ? 64'd0 : port_q[1][63:0];
    assign pinj_data2 = asm_zero_q ? 64'd0 : port_q[2][63:0];
    assign pinj_data3 = asm_zero_q ? 64'd0 : port_q[3][63:0];

    // ELEMENT-CURRENT BUS
    // Each PUB queues one entry per engine, sent in engine order on four cycles.
    reg  [35:0] hold [0:3];
    reg  [7:0]  hold_dst;
    wire [1:0]  send_engine = 2'd0 - words_left[1:0];

    always @(posedge clk or posedge rst_sequencer)
        if (rst_sequencer) begin
            words_left <= 3'd0;
            ibus_valid <= 1'b0;
        end else begin
            ibus_valid <= words_left != 3'd0;
            if (pop_q)
                words_left <= 3'd4;
            else if (words_left != 3'd0)
                words_left <= words_left - 3'd1;
        end

    always @(posedge clk) begin
        if (pop_q) begin
            hold[0]  <= port_q[0][35:0];
            hold[1]  <= port_q[1][35:0];
            hold[2]  <= port_q[2][35:0];
            hold[3]  <= port_q[3][35:0];
            hold_dst <= port_q[0][43:36];
        end
        ibus_index <= hold_dst + {send_engine, 6'd0};
        ibus_data  <= hold[send_engine];
    end

endmodule
