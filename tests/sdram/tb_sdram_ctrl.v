// Random capture, loader and bulk pieces through the controller and pads into the SDRAM model.
`timescale 1ns/1ps

module tb_sdram_ctrl;

    parameter real CLOCK_PHASE = 5.0;     // CLKOS3 lag behind clk_sdram, ns
    parameter real PAD_DELAY   = 4.0;     // clock-to-pad, same for clock and commands
    parameter integer PIECES   = 3000;

    // CLOCKS
    reg clk = 1'b0;
    reg clk_phase = 1'b0;
    always #5.0 clk = ~clk;
    always @(clk) clk_phase <= #(CLOCK_PHASE) clk;

    reg rst = 1'b1;

    // DUT
    wire        req_valid, req_write, req_take, wr_take, rd_valid;
    wire [23:0] req_addr;
    wire [6:0]  req_len;
    wire [1:0]  req_port, cur_port, rd_port;
    wire [15:0] wr_data, rd_data;
    wire        init_done, refresh_pulse;
    wire        pad_cke, pad_dq_oe;
    wire [3:0]  pad_cmd;
    wire [1:0]  pad_ba;
    wire [12:0] pad_a;
    wire [15:0] pad_dq_out, pad_dq_in;

    reg         cap_valid = 1'b0, load_valid = 1'b0, bulk_valid = 1'b0, bulk_write = 1'b0;
    reg  [23:0] cap_addr = 0, load_addr = 0, bulk_addr = 0;
    reg  [6:0]  cap_len = 1, load_len = 1, bulk_len = 1;
    wire        cap_take, load_take, bulk_take, cap_wr_take, bulk_wr_take, load_rd_valid, bulk_rd_valid;
    reg  [15:0] cap_wr_data = 0, bulk_wr_data = 0;

    sdram_arbiter arbiter (
        .clk(clk), .rst(rst),
        .cap_valid(cap_valid), .cap_addr(cap_addr), .cap_len(cap_len), .cap_take(cap_take),
        .cap_wr_take(cap_wr_take), .cap_wr_data(cap_wr_data),
        .load_valid(load_valid), .load_addr(load_addr), .load_len(load_len), .load_take(load_take),
        .load_rd_valid(load_rd_valid),
        .bulk_valid(bulk_valid), .bulk_write(bulk_write), .bulk_addr(bulk_addr), .bulk_len(bulk_len),
        .bulk_take(bulk_take), .bulk_wr_take(bulk_wr_take), .bulk_wr_data(bulk_wr_data),
        .bulk_rd_valid(bulk_rd_valid),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
        .req_port(req_port), .req_take(req_take), .cur_port(cur_port), .wr_take(wr_take),
        .wr_data(wr_data), .rd_valid(rd_valid), .rd_port(rd_port));

    sdram_ctrl ctrl (
        .clk(clk), .rst(rst),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
        .req_port(req_port), .req_take(req_take), .cur_port(cur_port),
        .wr_take(wr_take), .wr_data(wr_data), .rd_valid(rd_valid), .rd_port(rd_port), .rd_data(rd_data),
        .init_done(init_done), .refresh_pulse(refresh_pulse),
        .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_ba(pad_ba), .pad_a(pad_a),
        .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in));

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [12:0] sdram_a;
    wire [15:0] sdram_dq;

    sdram_phy phy (
        .clk(clk), .clk_phase(clk_phase), .rst(rst),
        .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_ba(pad_ba), .pad_a(pad_a),
        .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    // BOARD
    wire        m_clk, m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n;
    wire [1:0]  m_ba, m_dqm;
    wire [12:0] m_a;
    assign #(PAD_DELAY) m_clk = sdram_clk;
    assign #(PAD_DELAY) {m_cke, m_cs_n, m_ras_n, m_cas_n, m_we_n, m_ba, m_dqm, m_a} =
        {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_dqm, sdram_a};

    sdram_model model (
        .clk(m_clk), .cke(m_cke), .cs_n(m_cs_n), .ras_n(m_ras_n), .cas_n(m_cas_n), .we_n(m_we_n),
        .ba(m_ba), .a(m_a), .dqm(m_dqm), .dq(sdram_dq));

    // SHADOW MEMORY
    // Addresses stay inside 2^16 words, which span 32 rows over all four banks.
    reg  [15:0] shadow [0:65535];
    reg  [15:0] expect_data [0:1023];
    reg  [1:0]  expect_port [0:1023];
    integer     expect_in = 0, expect_out = 0;
    integer     errors = 0, checked = 0;
    integer     i;

    wire [23:0] issue_addr = {ctrl.piece_row, ctrl.piece_bank, ctrl.piece_col};

    always @(posedge clk) begin
        if (ctrl.issue_col && ctrl.piece_write)
            shadow[issue_addr[15:0]] <= wr_data;
        if (ctrl.issue_col && !ctrl.piece_write) begin
            expect_data[expect_in % 1024] <= shadow[issue_addr[15:0]];
            expect_port[expect_in % 1024] <= ctrl.piece_port;
            expect_in <= expect_in + 1;
        end
        if (rd_valid) begin
            if (expect_out >= expect_in) begin
                errors = errors + 1;
                $display("%0t unexpected read data", $time);
            end else if (rd_data !== expect_data[expect_out % 1024] || rd_port !== expect_port[expect_out % 1024]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%0t read mismatch: got %h port %0d, expected %h port %0d", $time, rd_data, rd_port,
                             expect_data[expect_out % 1024], expect_port[expect_out % 1024]);
            end
            checked = checked + 1;
            expect_out = expect_out + 1;
        end
    end

    // PORT DRIVERS
    always @(posedge clk) begin
        if (cap_wr_take) cap_wr_data <= $random;
        if (bulk_wr_take) bulk_wr_data <= $random;
    end

    function [23:0] piece_address;
        input [6:0] len;
        reg   [23:0] base;
        begin
            base = {8'd0, $random} & 24'h00FFFF;
            if (base[8:0] + len > 512)
                base[8:0] = 10'd512 - {3'd0, len};
            piece_address = base;
        end
    endfunction

    integer pieces = 0;
    integer busy_cycles = 0, data_cycles = 0;

    always @(posedge clk) begin
        if (cap_take || load_take || bulk_take)
            pieces <= pieces + 1;
        if (cap_take) cap_valid <= 1'b0;
        if (load_take) load_valid <= 1'b0;
        if (bulk_take) bulk_valid <= 1'b0;
        if (init_done && !rst && pieces < PIECES) begin
            if (!cap_valid && ($random & 15) == 0) begin
                cap_valid <= 1'b1;
                cap_len <= 7'd32;
                cap_addr <= piece_address(7'd32) & 24'hFFFFE0;
            end
            if (!load_valid && ($random & 1)) begin
                load_valid <= 1'b1;
                load_len <= 7'd1 + ($random & 63);
                load_addr <= piece_address(7'd64);
            end
            if (!bulk_valid && ($random & 3) == 0) begin
                bulk_valid <= 1'b1;
                bulk_write <= $random;
                bulk_len <= 7'd1 + ($random & 31);
                bulk_addr <= piece_address(7'd32);
            end
        end
        if (init_done && (cap_valid || load_valid || bulk_valid)) begin
            busy_cycles <= busy_cycles + 1;
            if (ctrl.issue_col)
                data_cycles <= data_cycles + 1;
        end
    end

    // PRIORITY
    // Refresh comes first, then capture, loader and bulk. A piece is taken
    // only with no refresh due and no higher port asking in that cycle.
    integer contested = 0;

    always @(posedge clk)
        if (req_take) begin
            if (ctrl.refresh_due != 4'd0) begin
                errors = errors + 1;
                $display("%0t priority: piece taken with a refresh due", $time);
            end
            if ((load_take && cap_valid) || (bulk_take && (cap_valid || load_valid))) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%0t priority: port %0d taken ahead of a higher port", $time, req_port);
            end
            if ((cap_take && (load_valid || bulk_valid)) || (load_take && bulk_valid))
                contested = contested + 1;
        end

    // RUN
    initial begin
        for (i = 0; i < 65536; i = i + 1) begin
            shadow[i] = 16'd0;
            model.mem[i] = 16'd0;
        end
        #101 rst = 1'b0;
        wait (init_done);
        $display("init done at %0t ns", $time);
        wait (pieces >= PIECES);
        repeat (20) @(posedge clk);
        $display("pieces %0d, reads checked %0d, refreshes %0d, column efficiency under load %0d%%",
                 pieces, checked, model.refresh_count, (100 * data_cycles) / busy_cycles);
        $display("priority: %0d pieces taken over a lower port that was asking", contested);
        if (contested < 100) begin
            errors = errors + 1;
            $display("too few contested pieces");
        end
        if (checked < 1000) begin
            errors = errors + 1;
            $display("too few reads checked");
        end
        if (model.errors != 0 || errors != 0) begin
            $display("FAIL: %0d testbench errors, %0d model errors", errors, model.errors);
            $finish;
        end
        $display("PASS");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL: time-out");
        $finish;
    end

endmodule
