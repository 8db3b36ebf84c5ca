// SDRAM-domain resets with a row open, seen at the SDRAM pins, and the first access after each.
`timescale 1ns/1ps

module tb_sdram_reset;

    parameter real CLOCK_PHASE = 5.0;
    parameter real PAD_DELAY   = 4.0;
    parameter real T_RAS       = 44.0;       // as in the SDRAM model
    parameter real T_RP        = 20.0;
    parameter real T_RAS_MAX   = 100000.0;
    parameter real INIT_WAIT   = 200000.0;   // CKE high before the first command of an initialization
    parameter real CLOSE_LIMIT = 1000.0;     // reset to the PRECHARGE ALL that closes the open rows

    // CLOCKS AND RESETS
    reg clk_sdram = 1'b0;
    reg clk_phase = 1'b0;
    reg clk_solver = 1'b0;
    always #5.0 clk_sdram = ~clk_sdram;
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
    reg         load_req = 1'b0, load_abort = 1'b0, bank_flip = 1'b0;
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
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flip(bank_flip),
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

    sdram_model #(.T_RAS(T_RAS), .T_RP(T_RP), .T_RAS_MAX(T_RAS_MAX)) model (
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

    // PIN MONITOR
    // Every command as the SDRAM model sees it. After every rise of CKE the
    // first command must be PRECHARGE ALL, 200 us later. After a reset the
    // only command before CKE falls is the PRECHARGE ALL that closes the
    // rows open at the reset, no earlier than tRAS(min) after their ACTIVE,
    // and CKE stays high for tRP after it.
    localparam [3:0] CMD_NOP = 4'b0111;
    localparam [3:0] CMD_PRE = 4'b0010;

    wire [3:0] pin_cmd = {m_cs_n, m_ras_n, m_cas_n, m_we_n};
    reg        pin_cke_before = 1'b0;
    real       cke_rise_at = -1.0;
    reg        init_pending = 1'b0;
    real       reset_at = -1.0;
    reg        watching = 1'b0;
    reg  [3:0] open_at_reset = 4'd0;
    real       act_at_reset [0:3];
    real       close_at = -1.0;
    real       cke_low_at = -1.0;
    integer    commands_after_reset = 0;
    real       now;
    reg        after_reset;
    integer    b;

    // Times are those of the clk_sdram edge that launched the pins.
    always @(posedge m_clk) begin
        now = $realtime - CLOCK_PHASE - PAD_DELAY;
        after_reset = watching && now > reset_at;
        if (m_cke && !pin_cke_before) begin
            cke_rise_at = now;
            init_pending = 1'b1;
        end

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
                if (pin_cmd == CMD_PRE && m_a[10] && close_at < 0.0)
                    close_at = now;
                else
                    fail("command other than one PRECHARGE ALL between the reset and CKE low");
            end
        end

        if (after_reset && !m_cke && cke_low_at < 0.0) begin
            cke_low_at = now;
            if (open_at_reset != 4'd0 && close_at < 0.0)
                fail("CKE low with the rows of the reset still open");
        end
        pin_cke_before = m_cke;
    end

    // RESET
    // The reset is asserted off the clock edge. The model's state is taken
    // once it has seen the last edge before the reset at its pins. The
    // subsystem leaves reset on the second edge after rst_sdram falls, so the
    // task returns in the first cycle after the reset.
    task reset_sdram;
        input integer hold;
        begin
            #3.1;
            close_at = -1.0;
            cke_low_at = -1.0;
            commands_after_reset = 0;
            reset_at = $realtime;
            watching = 1'b1;
            rst_sdram = 1'b1;
            #(CLOCK_PHASE + PAD_DELAY - 3.0);
            open_at_reset = model.bank_open;
            for (b = 0; b < 4; b = b + 1)
                act_at_reset[b] = model.t_act[b] - CLOCK_PHASE - PAD_DELAY;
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

        repeat (100) @(posedge clk_sdram);
        if (model.errors != 0) fail("SDRAM model flagged a violation");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors, %0d SDRAM model errors", errors, model.errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
