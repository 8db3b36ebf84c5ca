// Top-level checks of the register fabric, the engines' host path and the local reset copies.
`timescale 1ps/1fs

module tb_top_bus;

    // PINS
    reg         clk25 = 1'b0;
    reg         pps = 1'b0;
    wire        eth_txc;
    wire        eth_tx_ctl;
    wire [3:0]  eth_txd;
    reg         eth_rxc = 1'b0;
    reg         eth_rx_ctl = 1'b0;
    reg  [3:0]  eth_rxd = 4'd0;
    wire        eth_mdc;
    wire        eth_mdio;
    wire        eth_rst_n;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] sdram_dq;
    wire        aout0_clk;
    wire [1:0]  aout0_d;
    wire        aout1_clk;
    wire [1:0]  aout1_d;
    reg         aout0_hb = 1'b0;
    reg         aout1_hb = 1'b0;
    reg         ain_clk = 1'b0;
    reg  [1:0]  ain_d = 2'b00;
    reg  [31:0] din = 32'd0;
    wire [31:0] dout;

    pullup (eth_mdio);

    mirabilite_top dut (
        .clk25(clk25), .pps(pps),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .aout0_clk(aout0_clk), .aout0_d(aout0_d), .aout1_clk(aout1_clk), .aout1_d(aout1_d),
        .aout0_hb(aout0_hb), .aout1_hb(aout1_hb), .ain_clk(ain_clk), .ain_d(ain_d),
        .din(din), .dout(dout)
    );

    // BOARD
    // Oscillator, PHY receive clock and input card clock as in the four-state
    // run. The input card sends idle data, and both output cards toggle their
    // heartbeats twice a microsecond.
    initial begin
        #20000;
        forever #20000 clk25 = ~clk25;
    end

    initial begin
        #200000;
        forever #4000 eth_rxc = ~eth_rxc;
    end

    initial begin
        #300000;
        forever #2500 ain_clk = ~ain_clk;
    end

    initial begin
        #1000000;
        forever begin
            #250000;
            aout0_hb = ~aout0_hb;
            aout1_hb = ~aout1_hb;
        end
    end

    // PHY management counters are advanced as in the four-state run, so the
    // PHY leaves reset within the run.
    localparam integer PHY_RESET = 1250000;
    localparam integer PHY_START = 6250000;
    localparam integer POLL      = 125000;

    always @(negedge dut.clk_eth_tx) begin
        if (!dut.eth.core.management.phy_ready) begin
            if (dut.eth.core.management.reset_count > 0 && dut.eth.core.management.reset_count < PHY_RESET - 1250)
                dut.eth.core.management.reset_count <= PHY_RESET - 1250;
            else if (dut.eth.core.management.reset_count > PHY_RESET
                     && dut.eth.core.management.reset_count < PHY_RESET + PHY_START - 6250)
                dut.eth.core.management.reset_count <= PHY_RESET + PHY_START - 6250;
        end
        if (dut.eth.core.management.idle_count > 0 && dut.eth.core.management.idle_count < POLL - 6250)
            dut.eth.core.management.idle_count <= POLL - 6250;
    end

    // RESULTS
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*120-1:0] name, input [8*120-1:0] detail);
        if (condition) begin
            $display("PASS %0s", name);
            passed = passed + 1;
        end else begin
            $display("FAIL %0s: %0s", name, detail);
            failed = failed + 1;
        end
    endtask

    // HOST FRAMES
    // Register requests go through the RGMII pins, the host link and its
    // solver sequencer, so the sequencer's own acknowledge time-out applies.
    localparam [7:0] OP_OPEN  = 8'd1;
    localparam [7:0] OP_READ  = 8'd2;
    localparam [7:0] OP_WRITE = 8'd3;

    reg [7:0]  frame [0:255];
    integer    frame_length;
    reg [31:0] request_words [0:15];

    function [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
        integer i;
        begin
            crc32_byte = crc ^ {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                crc32_byte = crc32_byte[0] ? (crc32_byte >> 1) ^ 32'hEDB88320 : crc32_byte >> 1;
        end
    endfunction

    task put(input [7:0] value);
        begin
            frame[frame_length] = value;
            frame_length = frame_length + 1;
        end
    endtask

    task put32(input [31:0] value);
        begin
            put(value[31:24]); put(value[23:16]); put(value[15:8]); put(value[7:0]);
        end
    endtask

    task build_request(input [31:0] number, input [7:0] op, input [15:0] address, input [31:0] count);
        integer i;
        integer payload;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            payload = (op == OP_WRITE) ? 12 + 4 * count : 12;
            frame_length = 0;
            for (i = 0; i < 7; i = i + 1)
                put(8'h55);
            put(8'hD5);
            put32(32'h024D5254); put(8'h00); put(8'h01);
            put32(32'h02000000); put(8'h00); put(8'h10);
            put(8'h08); put(8'h00);

            // IPv4 and UDP, UDP checksum 0
            put32({16'h4500, 16'd28 + payload[15:0]});
            put32(32'h00004000);
            put32(32'h40110000);
            put32(32'hC0A80A01);
            put32(32'hC0A80A02);
            sum = 0;
            for (i = 22; i < 42; i = i + 2)
                sum = sum + {frame[i], frame[i + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            frame[32] = ~sum[15:8];
            frame[33] = ~sum[7:0];
            put32({16'd40000, 16'd50000});
            put32({16'd8 + payload[15:0], 16'd0});
            put32(number);
            put32({op, 8'd0, address});
            put32(count);
            if (op == OP_WRITE)
                for (i = 0; i < count; i = i + 1)
                    put32(request_words[i]);
            while (frame_length < 8 + 60)
                put(8'h00);

            crc = 32'hFFFFFFFF;
            for (i = 8; i < frame_length; i = i + 1)
                crc = crc32_byte(crc, frame[i]);
            crc = ~crc;
            put(crc[7:0]); put(crc[15:8]); put(crc[23:16]); put(crc[31:24]);
        end
    endtask

    task send_frame;
        integer i;
        begin
            @(negedge eth_rxc);
            for (i = 0; i < frame_length; i = i + 1) begin
                #2000;
                eth_rx_ctl = 1'b1;
                eth_rxd = frame[i][3:0];
                @(posedge eth_rxc);
                #2000;
                eth_rxd = frame[i][7:4];
                @(negedge eth_rxc);
            end
            #2000;
            eth_rx_ctl = 1'b0;
            eth_rxd = 4'd0;
        end
    endtask

    // REPLY CAPTURE
    // Words leave the sequencer as number, header, last number, echo, then
    // the read data. The header carries the status in bits 23:16.
    integer    reply_index = 0;
    integer    reply_count = 0;
    reg [31:0] reply_number;
    reg [31:0] reply_header;
    reg [31:0] reply_data0;

    always @(posedge dut.clk_solver)
        if (dut.eth.core.solver_agent.reply_valid) begin
            if (dut.eth.core.solver_agent.reply_data[32]) begin
                reply_index = 0;
                reply_number = dut.eth.core.solver_agent.reply_data[31:0];
            end
            if (reply_index == 1)
                reply_header = dut.eth.core.solver_agent.reply_data[31:0];
            if (reply_index == 4)
                reply_data0 = dut.eth.core.solver_agent.reply_data[31:0];
            reply_index = reply_index + 1;
            if (reply_index == 4)
                reply_count = reply_count + 1;
        end

    reg [31:0] next_number = 32'd1;
    reg [7:0]  status;
    reg [31:0] read_value;
    integer    opening = 32'h00A0_0000;

    // request OP ADDRESS COUNT: sends one request and waits for its reply.
    task request(input [7:0] op, input [15:0] address, input [31:0] count);
        integer seen;
        integer waited;
        begin
            build_request(next_number, op, address, count);
            seen = reply_count;
            send_frame;
            waited = 0;
            while ((reply_count == seen || reply_number != next_number ||
                    (op == OP_READ && reply_index < 5)) && waited < 200000)
                begin
                    #1000;
                    waited = waited + 1;
                end
            if (waited >= 200000) begin
                $display("FAIL %0t: no reply to request %0d at %h", $realtime, next_number, address);
                failed = failed + 1;
                status = 8'hFF;
                read_value = 32'hDEAD_DEAD;
            end else begin
                #50000;
                status = reply_header[23:16];
                read_value = reply_data0;
            end
            next_number = next_number + 1;
        end
    endtask

    // An open after a solver-domain reset takes a number no earlier packet
    // carries.
    task open_session;
        integer seen;
        integer waited;
        begin
            opening = opening + 32'h100;
            build_request(opening, OP_OPEN, 16'h0000, 32'h0F000001);
            seen = reply_count;
            send_frame;
            waited = 0;
            while (reply_count == seen && waited < 200000) begin
                #1000;
                waited = waited + 1;
            end
            if (waited >= 200000) begin
                $display("FAIL %0t: no reply to the session open", $realtime);
                failed = failed + 1;
            end
            #50000;
            next_number = opening + 1;
        end
    endtask

    task write1(input [15:0] address, input [31:0] value);
        begin
            request_words[0] = value;
            request(OP_WRITE, address, 1);
        end
    endtask

    task read1(input [15:0] address);
        request(OP_READ, address, 1);
    endtask

    // DIRECT BUS ACCESS
    // For cycle-exact cases the sequencer's bus outputs are overridden at the
    // fabric root while the sequencer is idle. The acknowledge is taken up to
    // cycle 255, as the sequencer does.
    reg        direct_acked;
    reg [31:0] direct_rdata;
    integer    direct_latency;

    task direct_request(input write, input [15:0] address, input [31:0] wdata);
        begin
            force dut.host_req   = 1'b1;
            force dut.host_write = write;
            force dut.host_addr  = address;
            force dut.host_wdata = wdata;
            @(posedge dut.clk_solver);
            #1000;
            force dut.host_req = 1'b0;
            direct_acked   = 1'b0;
            direct_latency = 1;
            while (!direct_acked && direct_latency <= 255) begin
                if (dut.host_ack === 1'b1) begin
                    direct_acked = 1'b1;
                    direct_rdata = dut.host_rdata;
                end else begin
                    @(posedge dut.clk_solver);
                    #1000;
                    direct_latency = direct_latency + 1;
                end
            end
            release dut.host_req;
            release dut.host_write;
            release dut.host_addr;
            release dut.host_wdata;
        end
    endtask

    // Starts a direct access in the next cycle.
    task direct(input write, input [15:0] address, input [31:0] wdata);
        begin
            @(posedge dut.clk_solver);
            #1000;
            direct_request(write, address, wdata);
        end
    endtask

    task solver_reset;
        begin
            direct(1'b1, 16'hF000, 32'h1);
            @(posedge dut.rst_solver);
            @(negedge dut.rst_solver);
            repeat (300) @(posedge dut.clk_solver);
        end
    endtask

    // ENGINE PROGRAM
    // 500 MUL P[5] x P[5] from ENGINE_START = 3, then END at step cycle 503,
    // so every instruction of the run reads P[5] and a write of P[5] is held
    // for the whole run.
    localparam [63:0] MUL_P5 = {4'd1, 2'd0, 9'd5, 2'd2, 9'd5, 38'd0};
    localparam [63:0] END    = {4'd15, 60'd0};
    integer k;

    task load_program;
        begin
            for (k = 0; k < 500; k = k + 1)
                dut.engines.program_ram.mem[k] = MUL_P5;
            dut.engines.program_ram.mem[500] = END;
            for (k = 501; k < 512; k = k + 1)
                dut.engines.program_ram.mem[k] = 64'd0;
        end
    endtask

    // SOLVE SHIFT SEEN BY THE DRAIN ROUNDERS
    // Every rounder takes its copy of S in the cycles its input is valid.
    wire [5:0] pair_shift [0:5];
    wire [5:0] pair_valid;

    assign pair_shift[0] = dut.solver.datapath.array.pair[0].shift;
    assign pair_shift[1] = dut.solver.datapath.array.pair[1].shift;
    assign pair_shift[2] = dut.solver.datapath.array.pair[2].shift;
    assign pair_shift[3] = dut.solver.datapath.array.pair[3].shift;
    assign pair_shift[4] = dut.solver.datapath.array.pair[4].shift;
    assign pair_shift[5] = dut.solver.datapath.array.pair[5].shift;
    assign pair_valid = {dut.solver.datapath.array.pair[5].round.in_valid,
                         dut.solver.datapath.array.pair[4].round.in_valid,
                         dut.solver.datapath.array.pair[3].round.in_valid,
                         dut.solver.datapath.array.pair[2].round.in_valid,
                         dut.solver.datapath.array.pair[1].round.in_valid,
                         dut.solver.datapath.array.pair[0].round.in_valid};

    reg     watch_shift = 1'b0;
    integer drains = 0;
    reg     [63:0] shifts_seen = 64'd0;
    integer p;

    always @(posedge dut.clk_solver)
        if (watch_shift)
            for (p = 0; p < 6; p = p + 1)
                if (pair_valid[p]) begin
                    drains = drains + 1;
                    shifts_seen[pair_shift[p]] = 1'b1;
                end

    function integer ones(input [63:0] bits);
        integer i;
        begin
            ones = 0;
            for (i = 0; i < 64; i = i + 1)
                ones = ones + bits[i];
        end
    endfunction

    // ARRIVAL AT THE UNITS
    // The cases below hold only if their requests reach the unit at the
    // planned point of the step, which these probes record.
    integer p_write_cycle = -1;
    integer follow_cycle = -1;
    integer drains_before_write = -1;

    always @(posedge dut.clk_solver) begin
        if (dut.engines.reg_req && dut.engines.reg_write &&
            (dut.engines.reg_addr == 16'h440B || dut.engines.reg_addr == 16'h640B))
            p_write_cycle = dut.step_cycle;
        if (dut.engines.reg_req && !dut.engines.reg_write && dut.engines.reg_addr == 16'h4001)
            follow_cycle = dut.step_cycle;
        if (watch_shift && dut.unit_req[0] && dut.unit_write[0] && dut.unit_addr[15:0] == 16'h3000)
            drains_before_write = drains;
    end

    // INPUT LINK RESET WATCH
    reg watch_link = 1'b0;
    reg link_reset_seen = 1'b0;
    reg other_reset_seen = 1'b0;

    always @(posedge dut.clk_solver)
        if (watch_link) begin
            if (dut.in_link.rst_link === 1'b1)
                link_reset_seen = 1'b1;
            if (dut.rst_solver || dut.rst_sdram || dut.rst_sclk_tx || dut.rst_eth_tx || dut.rst_eth_rx)
                other_reset_seen = 1'b1;
        end

    // OUTPUT LINK WATCH
    reg watch_live = 1'b0;
    reg live_seen = 1'b0;

    always @(posedge dut.sclk_tx)
        if (watch_live && dut.out_link0.core.frame_live === 1'b1)
            live_seen = 1'b1;

    // SCENARIO
    reg [31:0] id_value;
    reg [31:0] p_real, p_imag;
    reg        ok;
    integer    waited;
    integer    reset_cycle;

    initial begin
        // Input card and PHY stand-ins: the supervisor sees the input link
        // and the PHY link up, so the outputs can be re-armed without a card
        // model.
        force dut.rx_link_up = 1'b1;
        force dut.phy_link_up = 1'b1;

        load_program;
        #20000000;
        open_session;
        read1(16'h0000);
        id_value = read_value;
        check(status == 8'd0, "bus: session open and first read", "no ok reply");

        // F6: a register file in LUT RAM read back right after its write.
        direct(1'b1, 16'h8023, 32'h0001_2345);
        direct_request(1'b0, 16'h8023, 32'd0);
        check(direct_acked && direct_rdata == 32'h0001_2345,
              "F6 output stage GAIN read issued as its write is acknowledged returns the new value",
              "read back differs");

        // F2 setup: tables that a solver reset is to leave in place.
        write1(16'h3085, 32'h9);
        request_words[0] = 32'h0000_0123;
        request_words[1] = 32'h0003_FED0;
        request(OP_WRITE, 16'h540E, 2);
        request_words[0] = 32'h1111_2222;
        request_words[1] = 32'h5;
        request_words[2] = 32'h3333_4444;
        request_words[3] = 32'h6;
        request(OP_WRITE, 16'h680C, 4);
        request_words[0] = 32'h0BAD_F00D;
        request_words[1] = 32'h0000_0000;
        request(OP_WRITE, 16'h4FFC, 2);

        // F1: a P write held by the program for longer than the sequencer's
        // acknowledge time-out.
        write1(16'h4001, 32'd3);
        write1(16'h4000, 32'd1);
        write1(16'h0002, 32'd1);
        wait (dut.step_tick);
        @(posedge dut.clk_solver);
        wait (dut.step_tick);
        @(posedge dut.clk_solver);
        // The frame is sent so that its last word reaches the array early in
        // the next step's run, and the read follows its reply at once, while
        // the run still holds P[5].
        wait (dut.step_cycle == 11'd1790);
        request_words[0] = 32'h0000_0011;
        request_words[1] = 32'h0000_0022;
        request(OP_WRITE, 16'h440A, 2);
        if (p_write_cycle < 3 || p_write_cycle > 240)
            check(1'b0, "F1 P write held by the running program reaches the array early in the run",
                  "the write did not meet the run");
        check(status == 8'd0,
              "F1 P write held by the running program is acknowledged within the sequencer's time-out",
              status == 8'd5 ? "reply no-ack (status 5)" : "reply not ok");
        read1(16'h4001);
        if (follow_cycle < 3 || follow_cycle > 495)
            check(1'b0, "F1 access after a held P write reaches the array while the run holds P[5]",
                  "the read came after the run");
        check(status == 8'd0 && read_value == 32'd3,
              "F1 access after a held P write in the same step gets its own acknowledge and data",
              "ENGINE_START read did not return 3 with an ok reply");
        wait (dut.engine_at_end);
        read1(16'h440A);
        p_real = read_value;
        read1(16'h440B);
        p_imag = read_value;
        check(p_real == 32'h11 && p_imag == 32'h22,
              "F1 held P write lands once the program no longer reads the entry",
              "P[5] of engine 0 does not read back the written value");

        // F7: SOLVE_SHIFT written during RUN, in the middle of the drains.
        write1(16'h3000, 32'd0);
        wait (dut.step_tick);
        @(posedge dut.clk_solver);
        drains = 0;
        shifts_seen = 64'd0;
        watch_shift = 1'b1;
        wait (pair_valid[0]);
        direct(1'b1, 16'h3000, 32'd7);
        wait (dut.step_tick);
        watch_shift = 1'b0;
        if (drains < 12 || drains_before_write < 1 || drains_before_write >= drains)
            check(1'b0, "F7 SOLVE_SHIFT write during RUN does not change the solve within the step",
                  "the write did not meet the drains of the step");
        else
            check(ones(shifts_seen) == 1,
                  "F7 SOLVE_SHIFT write during RUN does not change the solve within the step",
                  "the drain rounders used two shifts in one step");
        write1(16'h3000, 32'd0);

        // F1: a parked P write meets a solver-domain reset before its entry
        // is free.
        wait (dut.step_cycle == 11'd1790);
        request_words[0] = 32'h0000_0033;
        request_words[1] = 32'h0000_0044;
        request(OP_WRITE, 16'h640A, 2);
        direct(1'b1, 16'hF000, 32'h1);
        @(posedge dut.rst_solver);
        reset_cycle = dut.step_cycle;
        @(negedge dut.rst_solver);
        repeat (300) @(posedge dut.clk_solver);
        open_session;
        read1(16'h640A);
        p_real = read_value;
        read1(16'h640B);
        p_imag = read_value;
        if (p_write_cycle < 3 || reset_cycle <= p_write_cycle || reset_cycle > 495)
            check(1'b0, "F1 P write parked at a solver-domain reset still lands",
                  "the reset did not come while the run held the entry");
        else
            check(status == 8'd0 && p_real == 32'h33 && p_imag == 32'h44,
                  "F1 P write parked at a solver-domain reset still lands",
                  "P[5] of engine 2 does not read back the written value");
        write1(16'h0002, 32'd1);

        // F3: the outputs after a solver-domain reset alone.
        write1(16'h8000, 32'd1);
        write1(16'h0012, 32'd0);
        watch_live = 1'b1;
        waited = 0;
        while (!live_seen && waited < 40) begin
            #1000000;
            waited = waited + 1;
        end
        if (!live_seen)
            check(1'b0, "F3 output link stays at zero after a solver-domain reset until REARM",
                  "the output link never went live before the reset");
        else begin
            solver_reset;
            open_session;
            write1(16'h8000, 32'd1);
            write1(16'h0002, 32'd1);
            live_seen = 1'b0;
            #40000000;
            ok = !live_seen;
            write1(16'h0012, 32'd0);
            waited = 0;
            while (!live_seen && waited < 40) begin
                #1000000;
                waited = waited + 1;
            end
            check(ok && live_seen, "F3 output link stays at zero after a solver-domain reset until REARM",
                  ok ? "the link did not go live after REARM" : "the link went live without REARM");
        end
        watch_live = 1'b0;
        write1(16'h0002, 32'd0);

        // F4: block 0xF bit 5 resets the input link and no other domain.
        watch_link = 1'b1;
        write1(16'hF000, 32'h20);
        #10000000;
        watch_link = 1'b0;
        check(link_reset_seen && !other_reset_seen,
              "F4 block 0xF bit 5 holds the input link in reset and no other domain",
              link_reset_seen ? "another domain was reset" : "the input link was not reset");

        // F5: the first access after a solver-domain reset, against the
        // domain reset and against the fabric's copy of it.
        direct(1'b1, 16'hF000, 32'h1);
        @(negedge dut.rst_solver);
        #1000;
        direct_request(1'b0, 16'h0000, 32'd0);
        check(!direct_acked,
              "F5 access in the first cycle after rst_solver falls is lost (fabric copy still in reset)",
              "it was acknowledged");
        repeat (300) @(posedge dut.clk_solver);
        direct(1'b1, 16'hF000, 32'h1);
        @(negedge dut.rst_fabric);
        #1000;
        direct_request(1'b0, 16'h0000, 32'd0);
        check(direct_acked && direct_latency == 8 && direct_rdata == id_value,
              "F5 access in the first cycle after the fabric's reset copy falls is served in 8 cycles",
              "not acknowledged in cycle 8 with the ID word");

        // F2: the tables after those solver-domain resets.
        repeat (300) @(posedge dut.clk_solver);
        open_session;
        read1(16'h3085);
        ok = status == 8'd0 && read_value == 32'h9;
        read1(16'h540E);
        ok = ok && read_value == 32'h123;
        read1(16'h540F);
        ok = ok && read_value == 32'hFFFF_FED0;
        read1(16'h680C);
        ok = ok && read_value == 32'h1111_2222;
        read1(16'h680E);
        ok = ok && read_value == 32'h3333_4444;
        read1(16'h4FFC);
        ok = ok && read_value == 32'h0BAD_F00D;
        check(ok, "F2 NODE_SHIFT, P, D and the program keep their values through a solver-domain reset",
              "a table entry changed");

        // F8: re-arm as the first request after a host time-out.
        write1(16'h0013, 32'd20);
        write1(16'h0012, 32'd0);
        #30000000;
        if (dut.fault_latched !== 1'b1)
            check(1'b0, "F8 REARM as the first request after a host time-out re-arms",
                  "the host time-out did not latch a fault");
        else begin
            write1(16'h0012, 32'd0);
            ok = dut.fault_latched === 1'b0;
            write1(16'h0013, 32'd100000);
            read1(16'h0011);
            check(ok && read_value == 32'd0, "F8 REARM as the first request after a host time-out re-arms",
                  "FAULT_LATCH not cleared");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("PASS tb_top_bus");
        $finish;
    end

    initial begin
        #900000000;
        $display("FAIL tb_top_bus: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
