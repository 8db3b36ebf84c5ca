// Four-state run of the top level that flags any unknown control output after its domain's reset.
`timescale 1ps/1fs

module tb_four_state;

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

    // The board pulls MDIO up. Nothing drives the SDRAM data bus, because no
    // read is issued without a host.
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
    // Oscillator from 20 ns, PHY receive clock from 200 ns and PPS at 40 us,
    // as in the top-level testbench. The input card sends its 200 MHz clock
    // with idle data, and both output cards toggle their heartbeats once a
    // microsecond.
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
            #500000;
            aout0_hb = ~aout0_hb;
            aout1_hb = ~aout1_hb;
        end
    end

    initial begin
        #40000000;
        pps = 1'b1;
        #10000000;
        pps = 1'b0;
    end

    // HOST REQUESTS
    // A session open at 20 us, a read of ID and SIZE at 40 us and, at 60 us,
    // a write to the reset control register that pulses every domain reset,
    // so the outputs are also watched through a reset from the register bus.
    reg [7:0] frame [0:127];
    integer   frame_length;
    integer   host_frames_sent = 0;
    integer   board_frames = 0;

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

    task build_request(input [31:0] number, input [7:0] op, input [15:0] address, input [31:0] count,
                       input [31:0] data);
        integer i;
        integer payload;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            payload = (op == 8'd3) ? 16 : 12;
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
            if (op == 8'd3)
                put32(data);
            while (frame_length < 8 + 60)
                put(8'h00);

            crc = 32'hFFFFFFFF;
            for (i = 8; i < frame_length; i = i + 1)
                crc = crc32_byte(crc, frame[i]);
            crc = ~crc;
            put(crc[7:0]); put(crc[15:8]); put(crc[23:16]); put(crc[31:24]);
        end
    endtask

    // Data change 2 ns after each receive clock edge, low nibble first.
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
            host_frames_sent = host_frames_sent + 1;
        end
    endtask

    initial begin
        #20000000;
        build_request(32'd0, 8'd1, 16'h0000, 32'h0F000001, 32'd0);
        send_frame;
        #20000000;
        build_request(32'd1, 8'd2, 16'h0000, 32'd2, 32'd0);
        send_frame;
        #20000000;
        build_request(32'd2, 8'd3, 16'hF000, 32'd1, 32'h0000003F);
        send_frame;
    end

    always @(posedge eth_tx_ctl)
        board_frames = board_frames + 1;

    // PHY MANAGEMENT TIMES
    // The PHY reset of 10 ms, its 50 ms start-up and the 1 ms poll are cut to
    // 10, 50 and 50 us by advancing the counters, as the top-level testbench
    // does, so MDC and the PHY reset pin move within the run. The counters
    // are written on the falling edge to stay clear of the design's own
    // update.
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

    // WATCHED PINS
    // Group k is checked from the first release of reset k on, through any
    // later reset of its domain.
    localparam integer GROUPS = 5;
    wire [GROUPS-1:0] domain_reset = {dut.rst_phy, dut.rst_eth_tx, dut.rst_sclk_tx, dut.rst_sdram, dut.rst_solver};
    wire [31:0] group_pins [0:GROUPS-1];
    assign group_pins[0] = dout;
    assign group_pins[1] = {27'd0, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    assign group_pins[2] = {26'd0, aout0_clk, aout0_d, aout1_clk, aout1_d};
    assign group_pins[3] = {31'd0, eth_tx_ctl};
    assign group_pins[4] = {30'd0, eth_rst_n, eth_mdc};

    reg [8*40-1:0] group_name [0:GROUPS-1];
    initial begin
        group_name[0] = "dout[31:0]";
        group_name[1] = "sdram cke cs_n ras_n cas_n we_n";
        group_name[2] = "aout0_clk aout0_d aout1_clk aout1_d";
        group_name[3] = "eth_tx_ctl";
        group_name[4] = "eth_rst_n eth_mdc";
    end

    // Other outputs are reported but not judged.
    wire [63:0] other_pins = {eth_txc, eth_txd, sdram_clk, sdram_ba, sdram_a, sdram_dqm, 41'd0};

    // INJECTED UNKNOWN
    // +inject_x forces dout[5] to x for 2 us from 200 us, to show the check fails.
    initial
        if ($test$plusargs("inject_x")) begin
            #200000000;
            force dut.dout[5] = 1'bx;
            #2000000;
            release dut.dout[5];
        end

    // SAMPLER
    // Pins are sampled every 100 ps, off the 1 ps grid of the clock edges,
    // so a sample never races an edge in its own time slot.
    reg     [GROUPS-1:0] seen_high = 0;
    reg     [GROUPS-1:0] armed = 0;
    integer              releases [0:GROUPS-1];
    real                 armed_at [0:GROUPS-1];
    real                 first_bad [0:GROUPS-1];
    reg     [31:0]       bad_bits [0:GROUPS-1];
    integer              bad_samples [0:GROUPS-1];
    integer              toggles [0:GROUPS-1];
    reg     [31:0]       last_value [0:GROUPS-1];
    reg     [63:0]       other_bad = 0;
    integer              g;
    integer              b;

    initial begin
        for (g = 0; g < GROUPS; g = g + 1) begin
            armed_at[g] = -1.0;
            first_bad[g] = -1.0;
            bad_bits[g] = 0;
            bad_samples[g] = 0;
            toggles[g] = 0;
            last_value[g] = 0;
            releases[g] = 0;
        end
        #37.5;
        forever begin
            for (g = 0; g < GROUPS; g = g + 1) begin
                if (domain_reset[g] === 1'b1)
                    seen_high[g] = 1'b1;
                if (seen_high[g] && domain_reset[g] === 1'b0) begin
                    seen_high[g] = 1'b0;
                    releases[g] = releases[g] + 1;
                    if (!armed[g]) begin
                        armed[g] = 1'b1;
                        armed_at[g] = $realtime;
                        last_value[g] = group_pins[g];
                    end
                end
                if (armed[g]) begin
                    if (^group_pins[g] === 1'bx) begin
                        if (first_bad[g] < 0.0)
                            first_bad[g] = $realtime;
                        bad_samples[g] = bad_samples[g] + 1;
                        for (b = 0; b < 32; b = b + 1)
                            if (group_pins[g][b] !== 1'b0 && group_pins[g][b] !== 1'b1)
                                bad_bits[g][b] = 1'b1;
                    end else if (group_pins[g] !== last_value[g]) begin
                        toggles[g] = toggles[g] + 1;
                        last_value[g] = group_pins[g];
                    end
                end
            end
            if (&armed && ^other_pins === 1'bx)
                for (b = 0; b < 64; b = b + 1)
                    if (other_pins[b] !== 1'b0 && other_pins[b] !== 1'b1)
                        other_bad[b] = 1'b1;
            #100;
        end
    end

    // VERDICT
    integer  length_us;
    integer  passed;
    integer  failed;

    initial begin
        if (!$value$plusargs("length_us=%d", length_us))
            length_us = 300;
        #(length_us * 1000000.0);
        passed = 0;
        failed = 0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            if (!armed[g]) begin
                $display("FAIL %0s: its domain never left reset in %0d us", group_name[g], length_us);
                failed = failed + 1;
            end else if (bad_samples[g] != 0) begin
                $display("FAIL %0s: unknown after reset, first at %.3f us, bits %b, %0d samples",
                         group_name[g], first_bad[g] / 1.0e6, bad_bits[g], bad_samples[g]);
                failed = failed + 1;
            end else begin
                $display("PASS %0s: known from the first reset release at %.3f us to %0d us, %0d releases, %0d changes",
                         group_name[g], armed_at[g] / 1.0e6, length_us, releases[g], toggles[g]);
                passed = passed + 1;
            end
        end
        if (other_bad != 0)
            $display("four-state: note: unjudged outputs unknown after every domain had left reset, bits %b of {eth_txc, eth_txd, sdram_clk, sdram_ba, sdram_a, sdram_dqm}",
                     other_bad[63:41]);
        else
            $display("four-state: note: unjudged outputs (eth_txc, eth_txd, sdram_clk, sdram_ba, sdram_a, sdram_dqm) known once every domain had left reset");
        $display("four-state: PLL locks %b %b, eth_rst_n %b at the end, %0d host frames sent, %0d frames from the board",
                 dut.pll_sys_lock, dut.pll_eth_lock, eth_rst_n, host_frames_sent, board_frames);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
