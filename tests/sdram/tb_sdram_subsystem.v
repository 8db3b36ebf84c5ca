// Slot loads, capture, bulk traffic and one-sided resets through the whole SDRAM subsystem.
`timescale 1ns/1ps

module tb_sdram_subsystem;

    parameter real CLOCK_PHASE = 5.0;
    parameter real PAD_DELAY   = 4.0;
    parameter real LOAD_LIMIT_120 = 529000.0;   // ns
    parameter real LOAD_LIMIT_126 = 578000.0;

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
        .breaker_state(step_number ^ 32'hA5A5_0000), .active_slot(step_number[5:0]),
        .arcing_set(step_number[11:6]), .fault_flags(step_number[15:0] ^ 16'h00FF),
        .breaker_events(step_number[31:16]), .late_zero_count(~step_number[15:0]),
        .case_running(case_running),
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

    sdram_model model (
        .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
        .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(sdram_dq));

    integer errors = 0;

    function [21:0] mem_index;
        input [23:0] address;
        begin
            mem_index = address[21:0] ^ {address[23:22], 20'd0};
        end
    endfunction

    task fail;
        input [8*80-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("%t FAIL: %0s", $realtime, what);
        end
    endtask

    // SLOT IMAGE
    function [35:0] entry_value;
        input [5:0]  slot;
        input [3:0]  region;              // 0 matrix, 1 + pole set
        input [15:0] index;
        reg   [63:0] mix;
        begin
            mix = {slot, region, index} * 64'h9E37_79B9_7F4A_7C15;
            entry_value = mix[63:28] ^ {20'd0, index};
        end
    endfunction

    reg [143:0] group;

    task write_entries;
        input [5:0]  slot;
        input [3:0]  region;
        input [16:0] first_word;
        input [15:0] count;
        integer e, w;
        begin
            for (e = 0; e < ((count + 3) / 4) * 4; e = e + 1) begin
                group[36*(e%4) +: 36] = (e < count) ? entry_value(slot, region, e[15:0]) : 36'd0;
                if (e % 4 == 3)
                    for (w = 0; w < 9; w = w + 1)
                        model.mem[{slot, 16'd0} + first_word + 9*(e/4) + w] = group[16*w +: 16];
            end
        end
    endtask

    task build_slot;
        input [5:0] slot;
        input [7:0] nodes;
        input [3:0] polesets;
        integer p, matrix_groups, poleset_groups;
        begin
            model.mem[{slot, 16'd0} + 0] = 16'h4D52;
            model.mem[{slot, 16'd0} + 1] = nodes;
            model.mem[{slot, 16'd0} + 2] = (nodes + 9) / 10;
            model.mem[{slot, 16'd0} + 3] = polesets;
            matrix_groups  = (nodes * nodes + 3) / 4;
            poleset_groups = (6 * nodes + 1344 + 3) / 4;
            write_entries(slot, 4'd0, 17'd64, nodes * nodes);
            for (p = 0; p < polesets; p = p + 1)
                write_entries(slot, p + 1, 64 + 9 * (matrix_groups + p * poleset_groups), 6 * nodes + 1344);
        end
    endtask

    // EXPECTED BANK CONTENT
    reg  [35:0] expect_coef [0:13*2048-1];
    reg  [1:0]  coef_seen   [0:13*2048-1];    // 2 where an entry is expected, 3 once written
    reg  [35:0] expect_pm   [0:2047];
    reg  [1:0]  pm_seen     [0:2047];
    integer     coef_writes = 0, pm_writes = 0, pm_wrong = 0;

    task expect_load;
        input [5:0] slot;
        input [7:0] nodes;
        input [3:0] poleset;
        input       with_poleset;
        integer i, j, k;
        begin
            for (i = 0; i < 13*2048; i = i + 1) coef_seen[i] = 2'd0;
            for (i = 0; i < 2048; i = i + 1) pm_seen[i] = 2'd0;
            for (j = 0; j < nodes; j = j + 1)
                for (i = 0; i < nodes; i = i + 1) begin
                    expect_coef[(i / 10) * 2048 + j * 10 + i % 10] = entry_value(slot, 4'd0, j * nodes + i);
                    coef_seen[(i / 10) * 2048 + j * 10 + i % 10] = 2'd2;
                end
            if (with_poleset) begin
                for (k = 0; k < 6; k = k + 1)
                    for (i = 0; i < nodes; i = i + 1) begin
                        expect_coef[(i / 10) * 2048 + (nodes + k) * 10 + i % 10] =
                            entry_value(slot, poleset + 1, k * nodes + i);
                        coef_seen[(i / 10) * 2048 + (nodes + k) * 10 + i % 10] = 2'd2;
                    end
                for (i = 0; i < 1344; i = i + 1) begin
                    expect_pm[i] = entry_value(slot, poleset + 1, 6 * nodes + i);
                    pm_seen[i] = 2'd2;
                end
            end
            coef_writes = 0;
            pm_writes = 0;
            pm_wrong = 0;
        end
    endtask

    always @(posedge clk_solver) begin
        if (coef_we) begin
            coef_writes = coef_writes + 1;
            if (coef_seen[coef_lane * 2048 + coef_addr] != 2'd2)
                fail("coefficient written where none is due, or twice");
            else if (coef_data !== expect_coef[coef_lane * 2048 + coef_addr])
                fail("coefficient data mismatch");
            coef_seen[coef_lane * 2048 + coef_addr] = 2'd3;
        end
        if (pm_we) begin
            if (pm_addr !== pm_writes) begin
                pm_wrong = pm_wrong + 1;
                fail("port-matrix entry out of load order");
            end
            pm_writes = pm_writes + 1;
            if (pm_seen[pm_addr] != 2'd2) begin
                pm_wrong = pm_wrong + 1;
                fail("port-matrix entry written where none is due, or twice");
            end else if (pm_data !== expect_pm[pm_addr]) begin
                pm_wrong = pm_wrong + 1;
                fail("port-matrix data mismatch");
            end
            pm_seen[pm_addr] = 2'd3;
        end
    end

    task check_bank_complete;
        integer i, missing;
        begin
            missing = 0;
            for (i = 0; i < 13*2048; i = i + 1) if (coef_seen[i] == 2'd2) missing = missing + 1;
            for (i = 0; i < 2048; i = i + 1) if (pm_seen[i] == 2'd2) missing = missing + 1;
            if (missing != 0) fail("entries missing from the standby bank");
        end
    endtask

    // LOAD REQUESTS
    real    load_start, load_time;
    reg     done_seen, error_seen;

    always @(posedge clk_solver) begin
        if (load_done) done_seen <= 1'b1;
        if (load_error) error_seen <= 1'b1;
    end

    task request_load;
        input [5:0] slot;
        input [3:0] poleset;
        begin
            wait (!load_busy);
            @(negedge clk_solver);
            load_slot = slot;
            load_poleset = poleset;
            load_req = 1'b1;
            done_seen = 1'b0;
            error_seen = 1'b0;
            load_start = $realtime;
            @(negedge clk_solver);
            load_req = 1'b0;
        end
    endtask

    task wait_load;
        begin
            while (!done_seen && !error_seen && $realtime - load_start < 2000000.0)
                @(posedge clk_solver);
            load_time = $realtime - load_start;
        end
    endtask

    task finish_load;
        input [5:0] slot;
        input [7:0] nodes;
        input real  limit;
        input [8*40-1:0] label;
        begin
            wait_load;
            if (!done_seen) fail("load did not complete");
            check_bank_complete;
            if (!standby_valid || standby_slot != slot) fail("standby tag not set after the load");
            $display("load %0s: slot %0d, %0d nodes, %0d coefficient and %0d port-matrix writes (%0d wrong), %0.1f us (limit %0.1f us)",
                     label, slot, nodes, coef_writes, pm_writes, pm_wrong, load_time / 1000.0, limit / 1000.0);
            if (load_time > limit) fail("load slower than its limit");
        end
    endtask

    task run_load;
        input [5:0] slot;
        input [7:0] nodes;
        input [3:0] poleset;
        input       with_poleset;
        input real  limit;
        input [8*40-1:0] label;
        begin
            expect_load(slot, nodes, poleset, with_poleset);
            request_load(slot, poleset);
            finish_load(slot, nodes, limit, label);
        end
    endtask

    // STEPS, V BUS AND CAPTURE
    function [35:0] node_voltage;
        input [31:0] step;
        input [6:0]  node;
        begin
            node_voltage = {step[17:0] ^ {11'd0, node}, 11'd0, node} ^ 36'h5_5555_0000;
        end
    endfunction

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
                vbus_v0    <= node_voltage(step_number, 2 * (step_cycle - 1356));
                vbus_v1    <= node_voltage(step_number, 2 * (step_cycle - 1356) + 1);
            end
        end
    end

    reg [7:0] selected [0:7];
    initial begin
        selected[0] = 8'd0;   selected[1] = 8'd1;   selected[2] = 8'd17;  selected[3] = 8'd64;
        selected[4] = 8'd103; selected[5] = 8'd119; selected[6] = 8'd120; selected[7] = 8'hFF;
    end

    function [63:0] select_bytes;
        input dummy;
        integer v;
        begin
            for (v = 0; v < 8; v = v + 1)
                select_bytes[8*v +: 8] = selected[v];
        end
    endfunction

    // The record of step n is taken at the tick that starts step n+1, with the
    // voltages that the V bus carried during step n.
    function [15:0] record_word;
        input [31:0] step;
        input [4:0]  index;
        input [63:0] selects;
        reg   [287:0] volts;
        reg   [7:0]   node;
        integer v;
        begin
            for (v = 0; v < 8; v = v + 1) begin
                node = selects[8*v +: 8];
                volts[36*v +: 36] = (node < 8'd120) ? node_voltage(step - 1, node[6:0]) : 36'd0;
            end
            case (index)
            5'd0:  record_word = step[15:0];
            5'd1:  record_word = step[31:16];
            5'd2:  record_word = step[15:0] ^ 16'h0000;
            5'd3:  record_word = step[31:16] ^ 16'hA5A5;
            5'd4:  record_word = {2'b00, step[11:6], 2'b00, step[5:0]};
            5'd5:  record_word = step[15:0] ^ 16'h00FF;
            5'd6:  record_word = step[31:16];
            5'd7:  record_word = ~step[15:0];
            5'd8:  record_word = 16'd0;
            5'd9:  record_word = selects[15:0];
            5'd10: record_word = selects[31:16];
            5'd11: record_word = selects[47:32];
            5'd12: record_word = selects[63:48];
            5'd13: record_word = 16'hCA01;
            default: record_word = volts[16*(index - 14) +: 16];
            endcase
        end
    endfunction

    // Checks one record image; returns 1 when it is all zero (never written).
    function record_blank;
        input [511:0] image;
        begin
            record_blank = (image == 512'd0);
        end
    endfunction

    // The selects are taken from the record itself, and must be the set
    // written now or the one before it.
    reg [63:0] selects_before = 64'd0;

    task check_record;
        input [511:0] image;
        input [8*40-1:0] label;
        reg   [31:0] step;
        reg   [63:0] selects;
        integer w, bad;
        begin
            step = image[31:0];
            selects = image[16*9 +: 64];
            bad = 0;
            if (!record_blank(image)) begin
                if (selects !== select_bytes(1'b0) && selects !== selects_before)
                    bad = bad + 4;
                for (w = 0; w < 32; w = w + 1)
                    if (image[16*w +: 16] !== record_word(step, w[4:0], selects) && !(w == 8))
                        bad = bad + 1;
                if (bad != 0) begin
                    $display("record of step %0d (%0s): %0d words differ", step, label, bad);
                    fail("capture record content");
                end
            end
        end
    endtask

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

    // A refused load writes nothing, leaves the tag clear and names its cause,
    // slot and pole set in 0xC009.
    task refuse_load;
        input [5:0] slot;
        input [3:0] poleset;
        input [2:0] cause;
        input [8*48-1:0] label;
        begin
            expect_load(slot, 8'd0, 4'd0, 1'b0);
            request_load(slot, poleset);
            wait_load;
            $display("%0s: load_done %0d, load_error %0d, %0d coefficient and %0d port-matrix writes",
                     label, done_seen, error_seen, coef_writes, pm_writes);
            // Printed past the error limit too, because a load that was not
            // refused has already failed every entry it wrote.
            if (!error_seen || done_seen) begin
                errors = errors + 1;
                $display("%t FAIL: %0s not refused", $realtime, label);
            end
            if (standby_valid) fail({label, " left the standby tag set"});
            if (coef_writes != 0 || pm_writes != 0) fail({label, " wrote the standby bank"});
            sdram_reg(1'b0, 16'hC009, 32'd0);
            if (reg_value !== {13'd0, cause, 4'd0, poleset, 2'd0, slot}) begin
                $display("0xC009 reads %h", reg_value);
                fail({label, ": refusal register"});
            end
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

    // BULK TRAFFIC
    // The bulk driver reads 512-word packets back to back at full rate.
    reg         bulk_stream = 1'b0;
    reg         bulk_check = 1'b0;
    reg  [23:0] bulk_first = 24'hE00000;
    reg  [3:0]  bulk_count = 4'd8;
    reg  [23:0] bulk_base = 24'hE00000;
    reg  [23:0] bulk_expect_addr;
    integer     bulk_words = 0, bulk_packets = 0;
    reg  [511:0] bulk_record;
    reg         bulk_measure = 1'b0;
    integer     bulk_waiting = 0, bulk_window = 0;

    always @(posedge clk_sdram)
        if (bulk_measure) begin
            bulk_window = bulk_window + 1;
            if (bulk_req || dut.core.arb_bulk_valid) bulk_waiting = bulk_waiting + 1;
        end
    integer     bulk_record_fill = 0;

    always @(posedge clk_sdram) begin
        if (bulk_ack || bulk_refuse) bulk_req <= 1'b0;
        if (bulk_wr_take) bulk_wr_data <= bulk_wr_data + 16'd1;
        if (bulk_stream && bulk_ready && !bulk_req && !bulk_ack && !bulk_refuse) begin
            bulk_req   <= 1'b1;
            bulk_write <= 1'b0;
            bulk_addr  <= bulk_base;
            bulk_len   <= 10'd512;
            bulk_expect_addr <= bulk_base;
            bulk_record_fill = 0;
            bulk_base  <= (bulk_base == bulk_first + 24'd512 * (bulk_count - 4'd1)) ? bulk_first : bulk_base + 24'd512;
        end
        if (bulk_rd_valid && bulk_check) begin
            bulk_words <= bulk_words + 1;
            bulk_expect_addr <= bulk_expect_addr + 24'd1;
            if (bulk_expect_addr >= 24'h400000 && bulk_expect_addr < 24'h410000) begin
                bulk_record[16*bulk_record_fill +: 16] = bulk_rd_data;
                bulk_record_fill = bulk_record_fill + 1;
                if (bulk_record_fill == 32) begin
                    check_record(bulk_record, "bulk read of the ring");
                    bulk_record_fill = 0;
                end
            end else if (bulk_rd_data !== model.mem[mem_index(bulk_expect_addr)]) begin
                fail("bulk read data mismatch");
            end
        end
        if (bulk_done) bulk_packets <= bulk_packets + 1;
    end

    // RING WRAP
    localparam integer RING_RECORDS = 320000;
    localparam [23:0]  RING_BASE    = 24'h400000;
    localparam integer WRAP_LEAD    = 8;       // records before the end of the ring
    localparam integer WRAP_TICKS   = 16;

    function integer ring_slot;
        input integer offset;
        begin
            ring_slot = (RING_RECORDS - WRAP_LEAD + offset) % RING_RECORDS;
        end
    endfunction

    function [23:0] ring_address;
        input integer index;
        begin
            ring_address = RING_BASE + 24'd32 * index[18:0];
        end
    endfunction

    task ring_record;
        input  integer index;
        output [511:0] image;
        integer w;
        begin
            for (w = 0; w < 32; w = w + 1)
                image[16*w +: 16] = model.mem[mem_index(ring_address(index) + w)];
        end
    endtask

    reg         race_collect = 1'b0;
    reg [511:0] race_image;
    integer     race_fill = 0;

    always @(posedge clk_sdram)
        if (race_collect && bulk_rd_valid) begin
            race_image[16*race_fill +: 16] = bulk_rd_data;
            race_fill = race_fill + 1;
        end

    // RESET HELPERS
    // Each side of the subsystem leaves reset on the second edge after its
    // domain reset falls, so the first cycle after a reset follows that edge.
    task pulse_sdram_reset;
        begin
            #3.1 rst_sdram = 1'b1;
            repeat (5) @(posedge clk_sdram);
            rst_sdram <= 1'b0;
            repeat (2) @(posedge clk_sdram);
        end
    endtask

    task pulse_solver_reset;
        begin
            #2.3 rst_solver = 1'b1;
            repeat (5) @(posedge clk_solver);
            rst_solver <= 1'b0;
            repeat (2) @(posedge clk_solver);
        end
    endtask

    // SEQUENCE
    integer i, r;
    reg [511:0] image;
    integer records_before;
    reg [511:0] wrap_old [0:WRAP_TICKS];
    reg [511:0] race_read [0:WRAP_TICKS-1];
    integer race_old, race_new, wrap_drops;
    reg [31:0] wrap_step, cut_step, last_step;
    integer ring_before, dropped_sdram, dropped_solver;

    initial begin
        $timeformat(-6, 2, " us", 12);
        for (i = 0; i < (1 << 22); i = i + 1) model.mem[i] = 16'd0;
        for (i = 0; i < 4096; i = i + 1) model.mem[mem_index(24'hE00000 + i)] = i[15:0] ^ 16'h3C3C;
        build_slot(6'd3, 8'd120, 4'd3);
        build_slot(6'd5, 8'd126, 4'd2);
        build_slot(6'd7, 8'd37, 4'd0);
        build_slot(6'd9, 8'd120, 4'd7);

        #100 rst_solver = 1'b0;
        #200 rst_sdram = 1'b0;
        wait (dut.core.ctrl.init_done);
        $display("%t controller initialized", $realtime);

        // library invalid after reset: a load must fail
        refuse_load(6'd3, 4'd1, 3'b001, "load from an invalid library");
        sdram_reg(1'b1, 16'hC001, 32'd1);
        repeat (4) @(posedge clk_solver);
        if (!library_valid) fail("library valid not seen in the solver domain");
        sdram_reg(1'b0, 16'hC0F3, 32'd0);
        if (reg_value != 32'd0) fail("unlisted register of block 0xC not zero");
        sdram_reg(1'b0, 16'hC000, 32'd0);
        if (reg_value[1:0] != 2'b11) fail("status after initialization");

        // capture on
        solver_reg(1'b1, 16'hB001, {selected[3], selected[2], selected[1], selected[0]});
        solver_reg(1'b1, 16'hB002, {selected[7], selected[6], selected[5], selected[4]});
        solver_reg(1'b1, 16'hB000, 32'd1);
        steps_on = 1'b1;
        case_running = 1'b1;

        // LOADS
        run_load(6'd3, 8'd120, 4'd1, 1'b1, LOAD_LIMIT_120, "120 nodes, capture on");
        run_load(6'd5, 8'd126, 4'd1, 1'b1, LOAD_LIMIT_126, "126 nodes, capture on");
        run_load(6'd7, 8'd37, 4'd0, 1'b0, LOAD_LIMIT_120, "37 nodes, no pole set");
        bulk_stream = 1'b1;
        bulk_check = 1'b1;
        bulk_measure = 1'b1;
        run_load(6'd3, 8'd120, 4'd2, 1'b1, LOAD_LIMIT_120, "120 nodes, capture and bulk reads");
        run_load(6'd5, 8'd126, 4'd0, 1'b1, LOAD_LIMIT_126, "126 nodes, capture and bulk reads");
        bulk_measure = 1'b0;
        $display("bulk port during the two loads: request waiting in %0d of %0d SDRAM cycles, %0d words read",
                 bulk_waiting, bulk_window, bulk_words);
        if (bulk_waiting * 10 < bulk_window * 9) fail("bulk reads did not run at full rate");
        i = bulk_packets;
        wait (bulk_packets >= i + 4);
        $display("bulk reads after the loads: %0d packets", bulk_packets - i);

        // flip clears the tag, taken a cycle after it arrives
        @(negedge clk_solver) bank_flipped = 1'b1;
        @(negedge clk_solver) bank_flipped = 1'b0;
        if (!standby_valid) fail("bank flip cleared the standby tag in its own cycle");
        @(negedge clk_solver);
        if (standby_valid) fail("bank flip left the standby tag set");

        // a request while busy is ignored
        expect_load(6'd3, 8'd120, 4'd0, 1'b1);
        request_load(6'd3, 4'd0);
        repeat (100) @(posedge clk_solver);
        @(negedge clk_solver) begin load_req = 1'b1; load_slot = 6'd5; end
        @(negedge clk_solver) load_req = 1'b0;
        wait_load;
        check_bank_complete;
        if (!done_seen || standby_slot != 6'd3) fail("request while busy disturbed the load");

        // abort in mid-load, then an exact reload
        expect_load(6'd5, 8'd126, 4'd1, 1'b1);
        request_load(6'd5, 4'd1);
        repeat (9000) @(posedge clk_solver);
        // The abort is taken a cycle after it arrives, so an entry of its
        // own cycle still reaches the standby bank.
        @(negedge clk_solver) load_abort = 1'b1;
        @(negedge clk_solver) load_abort = 1'b0;
        @(negedge clk_solver);
        if (standby_valid) fail("abort left the standby tag set");
        run_load(6'd3, 8'd120, 4'd2, 1'b1, LOAD_LIMIT_120, "after an abort");

        // An abort of a complete standby finds the loader idle, and
        // load_busy must still be high in the next cycle, when the cut is
        // only on its way.
        @(negedge clk_solver) load_abort = 1'b1;
        @(negedge clk_solver) load_abort = 1'b0;
        if (!load_busy) fail("load_busy low in the cycle after an abort of a complete standby");
        if (!standby_valid) fail("abort cleared the standby tag in its own cycle");
        @(negedge clk_solver);
        if (standby_valid) fail("abort left the complete standby tag set");

        // POLE SETS PAST THE SLOT END
        // Slot 9 holds seven pole sets at 120 nodes, the most that end before
        // the pole numbers, and its last one loads. With an eighth named in
        // its header, the last set would wrap to the slot start, so a load of
        // any pole set of the slot is refused.
        run_load(6'd9, 8'd120, 4'd6, 1'b1, LOAD_LIMIT_120, "last of seven pole sets");
        sdram_reg(1'b0, 16'hC008, 32'd0);
        r = reg_value[31:16];
        model.mem[{6'd9, 16'd0} + 3] = 16'd8;
        refuse_load(6'd9, 4'd7, 3'b100, "load of a pole set past the slot end");
        refuse_load(6'd9, 4'd0, 3'b100, "load from a header with a set past the slot end");
        sdram_reg(1'b0, 16'hC008, 32'd0);
        if (reg_value[31:16] != r + 2) fail("refused loads not counted in 0xC008");

        // SOLVER RESET IN MID-LOAD
        // The command crossing leaves its reset two edges after rst_solver
        // falls and the registered load_busy follows a cycle later, so a
        // request in the first three cycles is not taken and one in the
        // fourth cycle is.
        expect_load(6'd5, 8'd126, 4'd1, 1'b1);
        request_load(6'd5, 4'd1);
        repeat (12000) @(posedge clk_solver);
        pulse_solver_reset;
        expect_load(6'd5, 8'd126, 4'd1, 1'b1);
        done_seen  = 1'b0;
        error_seen = 1'b0;
        @(negedge clk_solver);
        if (!load_busy) fail("load_busy low in the first cycle after the solver reset");
        load_req = 1'b1; load_slot = 6'd3; load_poleset = 4'd1;     // first cycle after the reset
        @(negedge clk_solver);
        if (!load_busy) fail("load_busy low in the second cycle after the solver reset");
        @(negedge clk_solver);
        if (!load_busy) fail("load_busy low in the third cycle after the solver reset");
        @(negedge clk_solver);
        load_req = 1'b0;
        if (load_busy) fail("load_busy high in the fourth cycle after the solver reset");
        if (standby_valid) fail("solver reset left the standby tag set");
        load_req = 1'b1; load_slot = 6'd5; load_poleset = 4'd1;     // fourth cycle
        load_start = $realtime;
        @(negedge clk_solver);
        load_req = 1'b0;
        if (!load_busy) fail("request in the fourth cycle after the solver reset not taken");
        finish_load(6'd5, 8'd126, LOAD_LIMIT_126, "after a solver reset in mid-load");
        if (coef_writes != 126 * 132) fail("a request of the first three cycles after the solver reset was taken");
        solver_reg(1'b1, 16'hB001, {selected[3], selected[2], selected[1], selected[0]});
        solver_reg(1'b1, 16'hB002, {selected[7], selected[6], selected[5], selected[4]});
        solver_reg(1'b1, 16'hB000, 32'd1);

        // SDRAM RESET IN MID-LOAD
        expect_load(6'd3, 8'd120, 4'd1, 1'b1);
        request_load(6'd3, 4'd1);
        repeat (15000) @(posedge clk_solver);
        bulk_stream = 1'b0;
        bulk_check = 1'b0;
        pulse_sdram_reset;
        @(negedge clk_sdram);
        reg_req = 1'b1; reg_write = 1'b0; reg_addr = 16'hC000;        // first cycle after the reset
        bulk_req = 1'b1; bulk_write = 1'b1; bulk_addr = 24'h200000; bulk_len = 10'd8;
        @(negedge clk_sdram);
        reg_req = 1'b0;
        @(negedge clk_sdram);
        if (!reg_ack || reg_rdata[1:0] != 2'b00) fail("status after the SDRAM reset not ready and invalid");
        if (bulk_ack || bulk_ready) fail("bulk port took a transfer during initialization");
        wait (bulk_ack || bulk_refuse);
        if (!bulk_refuse) fail("library write accepted while the case runs");
        @(negedge clk_sdram) bulk_req = 1'b0;
        wait_load;
        if (!error_seen || standby_valid) fail("SDRAM reset in mid-load did not cut the load");
        repeat (4) @(posedge clk_solver);
        if (library_valid) fail("library still valid after the SDRAM reset");
        request_load(6'd3, 4'd1);
        wait_load;
        if (!error_seen) fail("load from the invalid library after the SDRAM reset did not fail");

        // host stops, reloads the library and starts again
        case_running = 1'b0;
        repeat (4) @(posedge clk_sdram);
        @(negedge clk_sdram);
        bulk_req = 1'b1; bulk_write = 1'b1; bulk_addr = 24'h200000; bulk_len = 10'd8;
        bulk_wr_data = 16'd0;
        wait (bulk_ack || bulk_refuse);
        if (!bulk_ack) fail("library write refused with the case stopped");
        @(negedge clk_sdram) bulk_req = 1'b0;
        wait (bulk_done);
        repeat (10) @(posedge clk_sdram);
        for (i = 0; i < 8; i = i + 1)
            if (model.mem[mem_index(24'h200000 + i)] !== 16'd0 + i) begin
                $display("word %0d holds %h", i, model.mem[mem_index(24'h200000 + i)]);
                fail("bulk write data");
            end
        sdram_reg(1'b1, 16'hC001, 32'd1);
        case_running = 1'b1;
        repeat (4) @(posedge clk_solver);
        run_load(6'd3, 8'd120, 4'd1, 1'b1, LOAD_LIMIT_120, "after an SDRAM reset and reload");

        // CAPTURE RING CONTENT
        records_before = dut.core.capture.records_written;
        repeat (4 * 1875) @(posedge clk_solver);
        if (dut.core.capture.records_written < records_before + 3) fail("capture stopped");
        for (r = 0; r < dut.core.capture.ring_next; r = r + 1) begin
            for (i = 0; i < 32; i = i + 1)
                image[16*i +: 16] = model.mem[mem_index(24'h400000 + 32 * r + i)];
            check_record(image, "ring");
        end
        $display("capture: %0d records written since the last SDRAM reset, ring next %0d",
                 dut.core.capture.records_written, dut.core.capture.ring_next);

        // SOLVER RESET IN MID-RECORD
        // The record cut by the reset is discarded without a count, and the
        // ring runs on, so the first record after the enable follows the last
        // whole one and the step number shows the gap.
        wait (step_cycle == 1000);
        sdram_reg(1'b0, 16'hC004, 32'd0);
        ring_before = reg_value;
        sdram_reg(1'b0, 16'hC003, 32'd0);
        records_before = reg_value;
        ring_record(ring_before - 1, image);
        wait (step_cycle == 1874);
        repeat (12) @(posedge clk_solver);
        cut_step = step_number;
        if (image[31:0] != cut_step - 1) fail("last record before the solver reset is not of the tick before");
        pulse_solver_reset;
        solver_reg(1'b1, 16'hB001, {selected[3], selected[2], selected[1], selected[0]});
        solver_reg(1'b1, 16'hB002, {selected[7], selected[6], selected[5], selected[4]});
        solver_reg(1'b1, 16'hB000, 32'd1);
        wait (step_cycle == 1874);
        wait (step_cycle == 1000);
        sdram_reg(1'b0, 16'hC004, 32'd0);
        if (reg_value != ring_before + 1) fail("ring index after the solver reset not one past the last whole record");
        sdram_reg(1'b0, 16'hC003, 32'd0);
        if (reg_value != records_before + 1) fail("record count after the solver reset");
        ring_record(ring_before, image);
        check_record(image, "first record after the solver reset");
        if (image[31:0] != cut_step + 1 || image[16*8 +: 16] != 16'd0)
            fail("first record after the solver reset not of the first tick, or counts a drop");
        solver_reg(1'b0, 16'hB003, 32'd0);
        if (cap_reg_rdata != 32'd1) fail("0xB003 after the solver reset and one tick");
        solver_reg(1'b0, 16'hB004, 32'd0);
        if (cap_reg_rdata != 32'd0) fail("0xB004 counts the record cut by the solver reset");

        // SDRAM RESET IN MID-CAPTURE
        // The record in flight is cut. The writer keeps the first two records
        // that arrive during initialization and drops the rest, so every tick
        // from the cut one on is either in the restarted ring or counted in
        // 0xB004 or 0xC005.
        wait (step_cycle == 1874);
        repeat (40) @(posedge clk_sdram);
        cut_step = step_number;
        pulse_sdram_reset;
        sdram_reg(1'b0, 16'hC003, 32'd0);                             // first cycle after the reset
        if (reg_value != 32'd0) fail("record count not cleared by the SDRAM reset");
        wait (dut.core.ctrl.init_done);
        repeat (4 * 1875) @(posedge clk_solver);
        if (dut.core.capture.records_written < 3) fail("capture did not resume after the resets");
        wait (step_cycle == 1000);
        sdram_reg(1'b0, 16'hC003, 32'd0);
        records_before = reg_value;
        sdram_reg(1'b0, 16'hC005, 32'd0);
        dropped_sdram = reg_value;
        solver_reg(1'b0, 16'hB004, 32'd0);
        dropped_solver = cap_reg_rdata;
        for (r = 0; r < dut.core.capture.ring_next; r = r + 1) begin
            ring_record(r, image);
            check_record(image, "ring after resets");
            if (r > 0 && image[31:0] <= last_step) fail("records after the SDRAM reset out of step order");
            if (image[16*8 +: 16] != dropped_solver) fail("word 8 of a record after the SDRAM reset");
            last_step = image[31:0];
        end
        $display("SDRAM reset at the record of step %0d: ring holds %0d records, first of step %0d, last of step %0d, %0d dropped on the solver side and %0d on the SDRAM side",
                 cut_step, records_before, model.mem[mem_index(RING_BASE)], last_step, dropped_solver, dropped_sdram);
        if (last_step - cut_step + 1 != records_before + dropped_solver + dropped_sdram)
            fail("a tick after the SDRAM reset neither in the ring nor counted");

        // BULK READS OF RECORDS BEING WRITTEN
        bulk_first = 24'h400000;
        bulk_count = 4'd1;
        bulk_base = 24'h400000;
        bulk_check = 1'b1;
        bulk_stream = 1'b1;
        i = bulk_packets;
        wait (bulk_packets >= i + 100);
        bulk_stream = 1'b0;
        wait (!bulk_req && !dut.core.bulk.active);
        $display("ring read back in %0d packets while capture wrote records 0 to %0d",
                 bulk_packets - i, dut.core.capture.ring_next - 1);

        // RING WRAP AND OVERWRITE
        // The writer is moved to eight records before the end of the ring
        // while it holds no record, so the wrap comes within eight ticks and
        // the records after it overwrite those of the run above. Each of the
        // next sixteen records is read back 4r cycles after its first word
        // reaches the writer, so the reads sweep across its capture write.
        wait (step_cycle == 200);
        selects_before = select_bytes(1'b0);
        selected[6] = 8'd37;
        selected[7] = 8'd88;
        solver_reg(1'b1, 16'hB002, {selected[7], selected[6], selected[5], selected[4]});
        for (r = 0; r <= WRAP_TICKS; r = r + 1)
            ring_record(ring_slot(r), wrap_old[r]);
        ring_record(ring_slot(-1), image);
        if (!record_blank(image)) fail("ring wrap: record before the moved position not blank");
        for (i = 0; i < 32; i = i + 1) begin
            model.mem[mem_index(ring_address(RING_RECORDS) + i)] = 16'hC0DE ^ i;
            model.mem[mem_index(RING_BASE - 24'd32 + i)] = 16'hC0DE ^ i;
        end

        wait (step_cycle == 1000);
        @(negedge clk_sdram);
        if (dut.core.capture.draining || dut.core.capture.slot_ready != 2'b00 || dut.core.capture.fill_active)
            fail("ring wrap: writer not idle where its position is moved");
        dut.core.capture.ring_next = ring_slot(0);
        dut.core.capture.cap_addr  = ring_address(ring_slot(0));
        sdram_reg(1'b0, 16'hC003, 32'd0);
        records_before = reg_value;
        sdram_reg(1'b0, 16'hC005, 32'd0);
        wrap_drops = reg_value;
        sdram_reg(1'b0, 16'hC004, 32'd0);
        if (reg_value != ring_slot(0)) fail("ring wrap: 0xC004 does not show the moved position");

        bulk_check = 1'b0;
        race_old = 0;
        race_new = 0;
        for (r = 0; r < WRAP_TICKS; r = r + 1) begin
            @(posedge dut.core.capture.fill_active);
            if (dut.core.capture.ring_next != ring_slot(r)) fail("ring wrap: record not headed for the next ring position");
            repeat (4 * r) @(posedge clk_sdram);
            @(negedge clk_sdram);
            race_fill = 0;
            race_collect = 1'b1;
            bulk_req = 1'b1; bulk_write = 1'b0; bulk_addr = ring_address(ring_slot(r)); bulk_len = 10'd32;
            wait (bulk_done);
            @(negedge clk_sdram);
            race_collect = 1'b0;
            if (race_fill != 32) fail("ring wrap: read of a record did not return 32 words");
            race_read[r] = race_image;
            check_record(race_image, "read racing its overwrite");

            wait (step_cycle == 1000);
            sdram_reg(1'b0, 16'hC004, 32'd0);
            if (reg_value != ring_slot(r + 1)) begin
                $display("0xC004 reads %0d after record %0d, expected %0d", reg_value, ring_slot(r), ring_slot(r + 1));
                fail("ring wrap: 0xC004 after a record");
            end
            sdram_reg(1'b0, 16'hC003, 32'd0);
            if (reg_value != records_before + r + 1) fail("ring wrap: 0xC003 not counting on across the wrap");
        end
        sdram_reg(1'b0, 16'hC005, 32'd0);
        if (reg_value != wrap_drops) fail("ring wrap: records dropped");

        // The new records run on from the ring end to its start, each read
        // gave the whole old or the whole new record, and nothing outside the
        // sixteen positions changed.
        ring_record(ring_slot(0), image);
        wrap_step = image[31:0];
        for (r = 0; r < WRAP_TICKS; r = r + 1) begin
            ring_record(ring_slot(r), image);
            check_record(image, "ring across the wrap");
            if (record_blank(image) || image[31:0] != wrap_step + r) begin
                $display("ring record %0d holds step %0d, expected %0d", ring_slot(r), image[31:0], wrap_step + r);
                fail("ring wrap: records not consecutive across the wrap");
            end
            if (race_read[r] === wrap_old[r] && race_read[r] !== image)
                race_old = race_old + 1;
            else if (race_read[r] === image)
                race_new = race_new + 1;
            else
                fail("ring wrap: a read racing its overwrite is neither the old nor the new record");
        end
        ring_record(ring_slot(WRAP_TICKS), image);
        if (image !== wrap_old[WRAP_TICKS]) fail("ring wrap: record after the newest one changed");
        ring_record(ring_slot(-1), image);
        if (!record_blank(image)) fail("ring wrap: record before the moved position written");
        for (i = 0; i < 32; i = i + 1)
            if (model.mem[mem_index(ring_address(RING_RECORDS) + i)] !== (16'hC0DE ^ i)
                    || model.mem[mem_index(RING_BASE - 24'd32 + i)] !== (16'hC0DE ^ i)) begin
                fail("ring wrap: word written outside the ring");
                i = 32;
            end
        $display("ring wrap: records %0d to %0d hold steps %0d to %0d, reads racing their overwrite gave %0d old and %0d new records",
                 ring_slot(0), ring_slot(WRAP_TICKS - 1), wrap_step, wrap_step + WRAP_TICKS - 1, race_old, race_new);
        if (race_old == 0 || race_new == 0) fail("ring wrap: the reads did not sweep across the capture writes");

        // SELECT WRITE WHILE A RECORD IS SENT
        // A select written just after a tick lands while that tick's record
        // is on its way. The record must keep the selects that its voltages
        // were taken with, and the next one carries the new selects.
        wait (step_cycle == 1874);
        wait (step_cycle == 0);
        selects_before = select_bytes(1'b0);
        selected[4] = 8'd50;
        solver_reg(1'b1, 16'hB002, {selected[7], selected[6], selected[5], selected[4]});
        wait (step_cycle == 1874);
        wait (step_cycle == 1000);
        sdram_reg(1'b0, 16'hC004, 32'd0);
        ring_before = reg_value;
        ring_record(ring_before - 2, image);
        check_record(image, "select written while it was sent");
        if (image[16*9 +: 64] !== selects_before) fail("record sent during a select write carries the new selects");
        ring_record(ring_before - 1, image);
        check_record(image, "record after a select write");
        if (image[16*9 +: 64] !== select_bytes(1'b0)) fail("record after a select write lacks the new selects");

        repeat (100) @(posedge clk_sdram);
        if (model.errors != 0) fail("SDRAM model flagged a violation");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors, %0d SDRAM model errors", errors, model.errors);
        $finish;
    end

    // ARBITER PRIORITY
    // Capture, loader and bulk pieces are taken in that order, never past a
    // refresh that is due.
    always @(posedge clk_sdram)
        if (dut.core.req_take) begin
            if (dut.core.ctrl.refresh_due != 4'd0)
                fail("piece taken with a refresh due");
            if ((dut.core.load_take && dut.core.cap_valid)
                    || (dut.core.arb_bulk_take && (dut.core.cap_valid || dut.core.load_valid)))
                fail("priority: piece taken ahead of a higher port");
        end

    // LOADER CROSSING NEVER FULL OUTSIDE A RESET
    always @(posedge clk_sdram)
        if (dut.load_wr_full && !dut.solver_cut_sdram && !rst_sdram && !dut.load_data.wr_hold)
            fail("loader FIFO full outside a reset");

    initial begin
        #60_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
