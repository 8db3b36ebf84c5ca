// SDRAM-domain resets with a row open, seen at the SDRAM pins, and the first access after each.
`timescale 1ns/1ps

module tb_sdram_reset;

    parameter real CLOCK_PHASE = 5.0;
    parameter real PAD_DELAY   = 4.0;
    parameter real T_RAS       = 44.0;       // as in the SDRAM model
    parameter real T_RP        = 20.0;
    parameter real T_RFC       = 66.0;
    parameter real T_RAS_MAX   = 100000.0;
    parameter real INIT_WAIT   = 200000.0;   // CKE high before the first command of an initialization
    parameter real CLOSE_LIMIT = 1000.0;     // reset to the PRECHARGE ALL that closes the open rows

    // CLOCKS AND RESETS
    // A PLL_SYS lock loss can leave clk_sdram at another frequency, so the
    // half period can be changed for one case.
    real half_period = 5.0;
    reg clk_sdram = 1'b0;
    reg clk_phase = 1'b0;
    reg clk_solver = 1'b0;
    always #(half_period) clk_sdram = ~clk_sdram;
    always @(clk_sdram) clk_phase <= #(CLOCK_PHASE) clk_sdram;
    always #6.667 clk_solver = ~clk_solver;

    reg rst_sdram = 1'b1;
    reg rst_solver = 1'b1;

    // SOLVER-SIDE STIMULUS
    reg         step_tick = 1'b0;
    reg  [31:0] step_number = 32'd0;
    reg         vbus_valid = 1'b0;
    reg  [6:0]  vbus_node = 7'd0;
    reg  [35:0] vbus_v0 = 36'd0, vbus_v1 = 36'd0;
    reg         case_running = 1'b0;
    reg         cap_reg_req = 1'b0, cap_reg_write = 1'b0;
    reg  [15:0] cap_reg_addr = 16'd0;
    reg  [31:0] cap_reg_wdata = 32'd0;
    wire [31:0] cap_reg_rdata;
    wire        cap_reg_ack;
    reg         load_req = 1'b0, load_abort = 1'b0, bank_flipped = 1'b0;
    reg  [5:0]  load_slot = 6'd0;
    reg  [3:0]  load_poleset = 4'd0;
    wire        load_busy, load_done, load_error, standby_valid, library_valid;
    wire [5:0]  standby_slot;
    wire        coef_we, pm_we;
    wire [3:0]  coef_lane;
    wire [10:0] coef_addr;
    wire [35:0] coef_data, pm_data;
    wire [10:0] pm_addr;

    // SDRAM-SIDE STIMULUS
    reg         bulk_req = 1'b0, bulk_write = 1'b0;
    reg  [23:0] bulk_addr = 24'd0;
    reg  [9:0]  bulk_len = 10'd0;
    reg  [15:0] bulk_wr_data = 16'd0;
    wire        bulk_ready, bulk_ack, bulk_refuse, bulk_wr_take, bulk_rd_valid, bulk_done;
    wire [15:0] bulk_rd_data;
    reg         reg_req = 1'b0, reg_write = 1'b0;
    reg  [15:0] reg_addr = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_ack;

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    sdram_subsystem dut (
        .clk_sdram(clk_sdram), .clk_sdram_phase(clk_phase), .rst_sdram(rst_sdram),
        .clk_solver(clk_solver), .rst_solver(rst_solver),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .step_tick(step_tick), .step_number(step_number), .vbus_valid(vbus_valid), .vbus_node(vbus_node),
        .vbus_v0(vbus_v0), .vbus_v1(vbus_v1),
        .breaker_state(step_number), .active_slot(6'd0), .arcing_set(6'd0), .fault_flags(16'd0),
        .breaker_events(16'd0), .late_zero_count(16'd0), .case_running(case_running),
        .cap_reg_req(cap_reg_req), .cap_reg_write(cap_reg_write), .cap_reg_addr(cap_reg_addr),
        .cap_reg_wdata(cap_reg_wdata), .cap_reg_rdata(cap_reg_rdata), .cap_reg_ack(cap_reg_ack),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset), .load_abort(load_abort),
        .load_busy(load_busy), .load_done(load_done), .load_error(load_error),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flipped(bank_flipped),
        .library_valid(library_valid),
        .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr), .coef_data(coef_data),
        .pm_we(pm_we), .pm_addr(pm_addr), .pm_data(pm_data),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse), .bulk_wr_data(bulk_wr_data),
        .bulk_wr_take(bulk_wr_take), .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data),
        .bulk_done(bulk_done),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack));

    // BOARD AND SDRAM
    wire        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
    wire [1:0]  m_ba, m_dqm;
    wire [12:0] m_a;
    assign #(PAD_DELAY) m_clk = sdram_clk;
    assign #(PAD_DELAY) {m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_dqm, m_a} =
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_dqm, sdram_a};

    // The 120 MHz case runs no read, so the CAS latency 2 limit is eased.
    sdram_model #(.T_RAS(T_RAS), .T_RP(T_RP), .T_RFC(T_RFC), .T_RAS_MAX(T_RAS_MAX), .T_CK_CL2(8.0)) model (
        .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
        .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(sdram_dq));

    integer errors = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("%t FAIL: %0s", $realtime, what);
        end
    endtask

    function [21:0] mem_index;
        input [23:0] address;
        begin
            mem_index = address[21:0] ^ {address[23:22], 20'd0};
        end
    endfunction

    // SLOT IMAGE
    // Any content loads, so the entries are a simple pattern.
    task build_slot;
        input [5:0] slot;
        input [7:0] nodes;
        integer w, words;
        begin
            model.mem[{slot, 16'd0} + 0] = 16'h4D52;
            model.mem[{slot, 16'd0} + 1] = nodes;
            model.mem[{slot, 16'd0} + 2] = (nodes + 9) / 10;
            model.mem[{slot, 16'd0} + 3] = 16'd1;
            words = 9 * ((nodes * nodes + 3) / 4 + (6 * nodes + 1344 + 3) / 4);
            for (w = 0; w < words; w = w + 1)
                model.mem[{slot, 16'd0} + 64 + w] = w[15:0] ^ 16'h5A5A;
        end
    endtask

    // STEPS AND V BUS
    reg     steps_on = 1'b0;
    integer step_cycle = 0;

    always @(posedge clk_solver) begin
        step_tick <= 1'b0;
        vbus_valid <= 1'b0;
        if (rst_solver || !steps_on) begin
            step_cycle <= 0;
        end else begin
            step_cycle <= (step_cycle == 1874) ? 0 : step_cycle + 1;
            if (step_cycle == 1874) begin
                step_tick <= 1'b1;
                step_number <= step_number + 32'd1;
            end
            if (step_cycle >= 1356 && step_cycle < 1416) begin
                vbus_valid <= 1'b1;
                vbus_node  <= 2 * (step_cycle - 1356);
                vbus_v0    <= {step_number[17:0], 18'd1};
                vbus_v1    <= {step_number[17:0], 18'd2};
            end
        end
    end

    // REGISTER ACCESS
    reg [31:0] reg_value;

    task sdram_reg;
        input        write;
        input [15:0] address;
        input [31:0] data;
        integer wait_cycles;
        begin
            @(negedge clk_sdram);
            reg_req = 1'b1; reg_write = write; reg_addr = address; reg_wdata = data;
            @(negedge clk_sdram);
            reg_req = 1'b0;
            wait_cycles = 0;
            while (!reg_ack && wait_cycles < 10) begin
                @(negedge clk_sdram);
                wait_cycles = wait_cycles + 1;
            end
            if (!reg_ack) fail("no acknowledge on register block 0xC");
            reg_value = reg_rdata;
        end
    endtask

    task solver_reg;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(negedge clk_solver);
            cap_reg_req = 1'b1; cap_reg_write = write; cap_reg_addr = address; cap_reg_wdata = data;
            @(negedge clk_solver);
            cap_reg_req = 1'b0;
            if (!cap_reg_ack) fail("no acknowledge on register block 0xB");
        end
    endtask

    // PIECES IN RESET
    // The controller takes no piece in reset, while the guard holds it there
    // too, or before its initialization ends.
    always @(posedge clk_sdram)
        if (dut.core.req_take && (dut.core.rst_ctrl || !dut.core.ctrl.init_done))
            fail("controller took a piece in reset or before its initialization");

    // BULK READ
    // A bulk read of 8 words, with its data compared with the SDRAM model.
    integer     bulk_words = 0;
    reg  [23:0] bulk_expect;
    reg         bulk_check = 1'b0;

    always @(posedge clk_sdram)
        if (bulk_rd_valid && bulk_check) begin
            if (bulk_rd_data !== model.mem[mem_index(bulk_expect)])
                fail("bulk read data after the reset");
            bulk_expect <= bulk_expect + 24'd1;
            bulk_words <= bulk_words + 1;
        end

    // CONTROLLER DECISIONS
    // The command the controller registered on each of the last four edges,
    // taken just after the edge, and whether its reset copy was set by then.
    localparam [3:0] CMD_NOP = 4'b0111;
    localparam [3:0] CMD_PRE = 4'b0010;
    localparam [3:0] CMD_REF = 4'b0001;

    real       decided_at [0:3];
    reg  [3:0] decided_cmd [0:3];
    reg  [1:0] decided_ba [0:3];
    reg  [12:0] decided_a [0:3];
    reg        decided_in_reset [0:3];
    real       edge_at = -1.0;
    integer    d;

    initial
        for (d = 0; d < 4; d = d + 1)
            decided_at[d] = -1.0e9;

    always @(posedge clk_sdram) begin
        edge_at = $realtime;
        #0.05;
        for (d = 3; d > 0; d = d - 1) begin
            decided_at[d] = decided_at[d-1];
            decided_cmd[d] = decided_cmd[d-1];
            decided_ba[d] = decided_ba[d-1];
            decided_a[d] = decided_a[d-1];
            decided_in_reset[d] = decided_in_reset[d-1];
        end
        decided_at[0] = $realtime - 0.05;
        decided_cmd[0] = dut.core.ctrl_cmd;
        decided_ba[0] = dut.core.pad_ba;
        decided_a[0] = dut.core.ctrl_a;
        decided_in_reset[0] = dut.core.rst_ctrl;
    end

    // PIN MONITOR
    // Every command as the SDRAM model sees it. Each must be the one the
    // controller registered on the edge before, or PRECHARGE ALL from the
    // guard while the controller is in reset. CKE never falls inside tRP of
    // a precharge, and no precharge comes inside tRFC of a refresh. After
    // every rise of CKE the first command must be PRECHARGE ALL, 200 us
    // later. After a reset the only command that follows the controller's
    // last one before CKE falls is the PRECHARGE ALL that closes the rows,
    // no earlier than tRAS(min) after their ACTIVE.
    wire [3:0] pin_cmd = {m_cs_n, m_ras_n, m_cas_n, m_we_n};
    reg        pin_cke_before = 1'b0;
    real       cke_rise_at = -1.0;
    reg        init_pending = 1'b0;
    real       reset_at = -1.0;
    real       stop_at = -1.0;           // edge of the controller's last command
    reg        watching = 1'b0;
    reg  [3:0] open_at_reset = 4'd0;
    real       act_at_reset [0:3];
    real       close_at = -1.0;
    real       cke_low_at = -1.0;
    real       last_pre_at = -1.0e9;
    real       last_ref_at = -1.0e9;
    real       last_ctrl_at = -1.0e9;    // launch of the controller's latest command
    reg  [3:0] last_ctrl_cmd = 4'd0;
    real       ctrl_before_close = -1.0e9;
    reg  [3:0] ctrl_cmd_before_close = 4'd0;
    integer    commands_after_reset = 0;
    real       now;
    reg        after_reset;
    reg        matched;
    integer    b;

    // Times are those of the clk_sdram edge that launched the pins.
    always @(posedge m_clk) begin
        now = $realtime - CLOCK_PHASE - PAD_DELAY;
        after_reset = watching && stop_at >= 0.0 && now > stop_at + 0.01;
        if (m_cke && !pin_cke_before) begin
            cke_rise_at = now;
            init_pending = 1'b1;
        end

        if (!m_cs_n && pin_cmd != CMD_NOP) begin
            matched = 1'b0;
            d = 0;
            while (d < 3 && decided_at[d] > now - 0.01)
                d = d + 1;
            if (!decided_in_reset[d] && pin_cmd == decided_cmd[d] && m_ba == decided_ba[d] && m_a == decided_a[d]) begin
                matched = 1'b1;
                last_ctrl_at = now;
                last_ctrl_cmd = pin_cmd;
            end
            if (decided_in_reset[d] && decided_cmd[d] == CMD_NOP && pin_cmd == CMD_PRE && m_a[10])
                matched = 1'b1;
            if (!matched)
                fail("pins show a command that is neither the controller's last one nor the guard's");
        end

        if (m_cke && !m_cs_n && pin_cmd == CMD_PRE) begin
            if (now - last_ref_at < T_RFC - 0.01)
                fail("PRECHARGE inside tRFC of a REFRESH");
            last_pre_at = now;
        end
        if (m_cke && !m_cs_n && pin_cmd == CMD_REF)
            last_ref_at = now;
        if (pin_cke_before && !m_cke && now - last_pre_at < T_RP - 0.01)
            fail("CKE fell inside tRP of a PRECHARGE");

        if (m_cke && !m_cs_n && pin_cmd != CMD_NOP) begin
            if (init_pending) begin
                if (pin_cmd != CMD_PRE || !m_a[10])
                    fail("first command after CKE rises is not PRECHARGE ALL");
                if (now - cke_rise_at < INIT_WAIT - 0.01) begin
                    $display("first command %0.1f us after CKE rose", (now - cke_rise_at) / 1000.0);
                    fail("initialization did not wait 200 us with CKE high");
                end
                init_pending = 1'b0;
            end
            if (after_reset && cke_low_at < 0.0) begin
                commands_after_reset = commands_after_reset + 1;
                if (pin_cmd == CMD_PRE && m_a[10] && close_at < 0.0) begin
                    close_at = now;
                    ctrl_before_close = last_ctrl_at;
                    ctrl_cmd_before_close = last_ctrl_cmd;
                end else begin
                    fail("command other than one PRECHARGE ALL between the reset and CKE low");
                end
            end
        end

        if (watching && stop_at >= 0.0 && now > stop_at - 0.01 && !m_cke && cke_low_at < 0.0) begin
            cke_low_at = now;
            if (open_at_reset != 4'd0 && close_at < 0.0)
                fail("CKE low with the rows of the reset still open");
        end
        pin_cke_before = m_cke;
    end

    // The controller's last command is the one the pads take on the edge at
    // or after its reset copy rises. The rows open once it has reached the
    // model are the rows of the reset.
    always @(posedge dut.core.rst_ctrl)
        if (watching && stop_at < 0.0) begin
            if (edge_at != $realtime)
                @(posedge clk_sdram);
            stop_at = $realtime;
            #(CLOCK_PHASE + PAD_DELAY + 0.5);
            open_at_reset = model.bank_open;
            for (b = 0; b < 4; b = b + 1)
                act_at_reset[b] = model.t_act[b] - CLOCK_PHASE - PAD_DELAY;
        end

    // RESET
    // The reset is asserted off the clock edge. The subsystem leaves reset
    // on the second edge after rst_sdram falls, so the task returns in the
    // first cycle after the reset.
    task assert_reset;
        begin
            close_at = -1.0;
            cke_low_at = -1.0;
            stop_at = -1.0;
            open_at_reset = 4'd0;
            commands_after_reset = 0;
            reset_at = $realtime;
            watching = 1'b1;
            rst_sdram = 1'b1;
        end
    endtask

    task reset_sdram;
        input integer hold;
        begin
            #3.1;
            assert_reset;
            repeat (hold) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            repeat (2) @(posedge clk_sdram);
        end
    endtask

    // Called once the pins have gone quiet, or should have.
    task check_rows_closed;
        input [8*32-1:0] label;
        real oldest;
        begin
            watching = 1'b0;
            if (open_at_reset == 4'd0)
                fail("no row open at the reset, the case is not exercised");
            oldest = 0.0;
            for (b = 0; b < 4; b = b + 1)
                if (open_at_reset[b] && (oldest == 0.0 || act_at_reset[b] < oldest))
                    oldest = act_at_reset[b];
            if (close_at < 0.0 || close_at - reset_at > CLOSE_LIMIT) begin
                $display("SDRAM reset %0s: banks %b open, the oldest ACTIVE %0.1f ns before the reset, no PRECHARGE ALL before CKE fell",
                         label, open_at_reset, reset_at - oldest);
                fail("rows open at the SDRAM reset not closed before the pins went quiet");
            end else begin
                $display("SDRAM reset %0s: banks %b open, PRECHARGE ALL %0.1f ns after the reset and %0.1f ns after the newest ACTIVE, CKE low %0.1f ns after it",
                         label, open_at_reset, close_at - reset_at, close_at - latest_act(open_at_reset),
                         cke_low_at - close_at);
                for (b = 0; b < 4; b = b + 1)
                    if (open_at_reset[b] && close_at - act_at_reset[b] < T_RAS - 0.01)
                        fail("PRECHARGE ALL after the reset inside tRAS(min)");
                if (cke_low_at >= 0.0 && cke_low_at - close_at < T_RP - 0.01)
                    fail("CKE low inside tRP of the PRECHARGE ALL");
            end
            if (cke_low_at < 0.0)
                fail("CKE did not fall after the reset");
        end
    endtask

    function real latest_act;
        input [3:0] banks;
        integer k;
        begin
            latest_act = -1.0e9;
            for (k = 0; k < 4; k = k + 1)
                if (banks[k] && act_at_reset[k] > latest_act)
                    latest_act = act_at_reset[k];
        end
    endfunction

    // SUB-CYCLE SWEEPS
    // Each sweep places 24 resets at 2.5 ns steps over six cycles near a
    // detection edge. At the initialization the window holds its PRECHARGE
    // ALL and first AUTO REFRESH, and in service a refresh's PRECHARGE ALL
    // with a row open and its AUTO REFRESH. A refresh is detected five
    // cycles before its timer expires, and the window starts 3 cycles later.
    localparam [3:0] S_POWERUP = 4'd0;
    localparam [3:0] S_IDLE    = 4'd4;
    integer swept, swept_closed, swept_open, swept_after_ref;
    real    gap_min, ref_gap_min, cke_gap_min;

    localparam DETECT_INIT       = 0;
    localparam DETECT_OPEN_ROW   = 1;
    localparam DETECT_CLOSED_REF = 2;

    task detect;
        input integer mode;
        real started;
        reg  found;
        begin
            found = 1'b0;
            started = $realtime;
            while (!found && $realtime - started < 400000.0) begin
                @(posedge clk_sdram);
                #0.01;
                case (mode)
                DETECT_INIT:
                    found = dut.core.ctrl.state == S_POWERUP && dut.core.ctrl.wait_count == 15'd1
                            && !dut.core.rst_ctrl;
                DETECT_OPEN_ROW:
                    found = dut.core.ctrl.state == S_IDLE && dut.core.ctrl.refresh_timer == 10'd5
                            && dut.core.ctrl.refresh_due == 4'd0 && dut.core.ctrl.bank_open != 4'd0
                            && dut.core.ctrl.init_done;
                default:
                    found = dut.core.ctrl.state == S_IDLE && dut.core.ctrl.start_ref
                            && dut.core.ctrl.bank_open == 4'd0 && dut.core.ctrl.init_done;
                endcase
            end
            if (!found) fail("sweep found no detection edge");
        end
    endtask

    task settle_reset;
        begin
            repeat (4) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            repeat (30) @(posedge clk_sdram);
            watching = 1'b0;
            if (cke_low_at < 0.0)
                fail("CKE did not fall after the reset");
            if (open_at_reset != 4'd0 && close_at < 0.0)
                fail("rows open at the SDRAM reset not closed before the pins went quiet");
        end
    endtask

    task sweep;
        input in_service;
        input [8*24-1:0] label;
        integer k;
        begin
            swept = 0; swept_closed = 0; swept_open = 0; swept_after_ref = 0;
            gap_min = 1.0e9; ref_gap_min = 1.0e9; cke_gap_min = 1.0e9;
            for (k = 1; k <= 24; k = k + 1) begin
                detect(in_service ? DETECT_OPEN_ROW : DETECT_INIT);
                #((in_service ? 30.0 : 0.0) + 2.5 * k - 0.01);
                assert_reset;
                settle_reset;
                swept = swept + 1;
                if (open_at_reset != 4'd0)
                    swept_open = swept_open + 1;
                if (close_at >= 0.0) begin
                    swept_closed = swept_closed + 1;
                    if (close_at - ctrl_before_close < gap_min)
                        gap_min = close_at - ctrl_before_close;
                    if (ctrl_cmd_before_close == CMD_REF && ctrl_before_close > stop_at - 25.0) begin
                        swept_after_ref = swept_after_ref + 1;
                        if (close_at - ctrl_before_close < ref_gap_min)
                            ref_gap_min = close_at - ctrl_before_close;
                    end
                    if (cke_low_at - close_at < cke_gap_min)
                        cke_gap_min = cke_low_at - close_at;
                end
            end
            $display("SDRAM reset sweep %0s: %0d resets, %0d with a row open, %0d closed by the guard, %0d of them just after a REFRESH",
                     label, swept, swept_open, swept_closed, swept_after_ref);
            $display("SDRAM reset sweep %0s: PRECHARGE ALL at least %0.1f ns after the controller's last command, %0.1f ns after a REFRESH, CKE low at least %0.1f ns after it",
                     label, gap_min, ref_gap_min, cke_gap_min);
            if (in_service && (swept_open == 0 || swept_after_ref == 0))
                fail("sweep in service did not reach an open row and a REFRESH");
            if (!in_service && swept_closed == 0)
                fail("sweep at the initialization did not reach its PRECHARGE ALL");
        end
    endtask

    // SEQUENCE
    localparam [3:0] S_BURST = 4'd8;
    localparam [3:0] CMD_ACT = 4'b0011;
    reg  seen_done, seen_error;
    real since;
    integer i;

    always @(posedge clk_solver) begin
        if (load_done) seen_done <= 1'b1;
        if (load_error) seen_error <= 1'b1;
    end

    initial begin
        $timeformat(-6, 2, " us", 12);
        for (i = 0; i < (1 << 22); i = i + 1) model.mem[i] = 16'd0;
        for (i = 0; i < 64; i = i + 1) model.mem[mem_index(24'hE00000 + i)] = i[15:0] ^ 16'h3C3C;
        build_slot(6'd3, 8'd120);

        // RESET IN THE FIRST POWER-UP WAIT
        // No row is open and the SDRAM has seen no command, so the reset
        // must not send one, and the wait starts again.
        #100 rst_solver = 1'b0;
        #200 rst_sdram = 1'b0;
        #50000;
        @(posedge clk_sdram);
        reset_sdram(5);
        repeat (100) @(posedge clk_sdram);
        watching = 1'b0;
        if (commands_after_reset != 0) fail("command sent by a reset in the power-up wait");
        wait (dut.core.ctrl.init_done);
        $display("%t controller initialized after a reset in its power-up wait", $realtime);
        sdram_reg(1'b1, 16'hC001, 32'd1);
        repeat (4) @(posedge clk_solver);
        if (!library_valid) fail("library valid not seen in the solver domain");

        // RESET IN MID-LOAD
        // A pulse of five cycles, shorter than the close of the rows, in the
        // middle of a loader burst.
        case_running = 1'b1;
        wait (!load_busy);
        @(negedge clk_solver);
        load_slot = 6'd3; load_poleset = 4'd0; load_req = 1'b1;
        seen_done = 1'b0; seen_error = 1'b0;
        @(negedge clk_solver);
        load_req = 1'b0;
        repeat (1500) @(posedge clk_sdram);
        while (!(dut.core.ctrl.state == S_BURST && dut.core.cur_port == 2'd1 && model.bank_open != 4'd0))
            @(posedge clk_sdram);
        reset_sdram(5);

        // first cycle after the reset
        @(negedge clk_sdram);
        reg_req = 1'b1; reg_write = 1'b0; reg_addr = 16'hC000;
        bulk_req = 1'b1; bulk_write = 1'b0; bulk_addr = 24'hE00000; bulk_len = 10'd8;
        bulk_expect = 24'hE00000;
        bulk_check = 1'b1;
        bulk_words = 0;
        @(negedge clk_sdram);
        reg_req = 1'b0;
        @(negedge clk_sdram);
        if (!reg_ack || reg_rdata[1:0] != 2'b00) fail("0xC000 after the SDRAM reset not uninitialized and invalid");
        if (bulk_ack || bulk_refuse || bulk_ready) fail("bulk port answered in the first cycle after the reset");
        repeat (200) @(posedge clk_sdram);
        check_rows_closed("in mid-load");
        wait (bulk_ack || bulk_refuse);
        if (!dut.core.ctrl.init_done) fail("bulk request taken before the initialization ended");
        if (!bulk_ack) fail("bulk read held from the first cycle after the reset refused");
        @(negedge clk_sdram) bulk_req = 1'b0;
        wait (bulk_done);
        repeat (4) @(posedge clk_sdram);
        bulk_check = 1'b0;
        if (bulk_words != 8) fail("bulk read after the reset did not return 8 words");
        since = $realtime;
        while (!seen_done && !seen_error && $realtime - since < 600000.0) @(posedge clk_solver);
        if (!seen_error || seen_done || standby_valid) fail("SDRAM reset in mid-load did not cut the load");
        repeat (4) @(posedge clk_solver);
        if (library_valid) fail("library still valid after the SDRAM reset");

        // RESET AT THE ACTIVE OF A CAPTURE RECORD
        // The reset comes in the cycle after the ACTIVE of the third record
        // reaches the pins, so the close must wait for tRAS(min). It is held
        // for 150 us, longer than tRAS(max).
        solver_reg(1'b1, 16'hB001, 32'h0302_0100);
        solver_reg(1'b1, 16'hB002, 32'h0706_0504);
        solver_reg(1'b1, 16'hB000, 32'd1);
        steps_on = 1'b1;
        wait (dut.core.capture.records_written >= 2);
        while (!(dut.core.ctrl.pad_cmd == CMD_ACT && dut.core.cur_port == 2'd0))
            @(posedge clk_sdram);
        @(posedge clk_sdram);
        reset_sdram(15000);
        @(negedge clk_sdram);
        reg_req = 1'b1; reg_write = 1'b0; reg_addr = 16'hC003;
        @(negedge clk_sdram);
        reg_req = 1'b0;
        @(negedge clk_sdram);
        if (!reg_ack || reg_rdata != 32'd0) fail("0xC003 in the first cycle after the SDRAM reset not cleared");
        if (bulk_ready) fail("bulk port ready in the first cycle after the SDRAM reset");
        check_rows_closed("at a capture ACTIVE, held");
        wait (dut.core.ctrl.init_done);
        repeat (3 * 1875) @(posedge clk_solver);
        if (dut.core.capture.records_written == 0) fail("capture did not resume after the SDRAM reset");
        $display("%t capture resumed, %0d records written", $realtime, dut.core.capture.records_written);

        // RESETS AT SUB-CYCLE OFFSETS
        sweep(1'b1, "in service");
        sweep(1'b0, "at the initialization");

        // RESET AFTER A REFRESH AT 120 MHZ
        // The reset is placed so that the controller registers the AUTO
        // REFRESH of a refresh with no row open on the second edge, and
        // clk_sdram runs at 120 MHz from that edge until CKE has fallen.
        wait (dut.core.ctrl.init_done);
        detect(DETECT_CLOSED_REF);
        #14.99;
        assert_reset;
        @(negedge clk_sdram);
        half_period = 1000.0 / 240.0;
        repeat (20) @(posedge clk_sdram);
        half_period = 5.0;
        settle_reset;
        if (close_at < 0.0 || ctrl_cmd_before_close != CMD_REF || ctrl_before_close < stop_at - 0.01) begin
            fail("the 120 MHz case did not end the controller's commands with AUTO REFRESH");
        end else begin
            $display("SDRAM reset at 120 MHz one edge after a REFRESH: PRECHARGE ALL %0.1f ns after the REFRESH, CKE low %0.1f ns after it",
                     close_at - ctrl_before_close, cke_low_at - close_at);
        end
        wait (dut.core.ctrl.init_done);

        repeat (100) @(posedge clk_sdram);
        if (model.errors != 0) fail("SDRAM model flagged a violation");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors, %0d SDRAM model errors", errors, model.errors);
        $finish;
    end

    initial begin
        #16_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
