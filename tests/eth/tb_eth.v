// Self-checking testbench of the Ethernet host link, driven at the RGMII pins.
`timescale 1ns/1ps

module tb_eth;

    `include "host_model.vh"

    // CLOCKS
    reg clk_eth_tx = 1'b0, clk_eth_tx90 = 1'b0, eth_rxc = 1'b0, clk_solver = 1'b0, clk_sdram = 1'b0;
    real rx_half = 3.9996;      // PHY clock 100 ppm fast

    always #4 clk_eth_tx = ~clk_eth_tx;
    initial begin #2; forever #4 clk_eth_tx90 = ~clk_eth_tx90; end
    initial begin #1.3; forever #(rx_half) eth_rxc = ~eth_rxc; end
    always #6.6667 clk_solver = ~clk_solver;
    always #5.02 clk_sdram = ~clk_sdram;

    // RESETS
    reg rst_eth_rx = 1'b1, rst_eth_tx = 1'b1, rst_phy = 1'b1, rst_solver = 1'b1, rst_sdram = 1'b1;

    // DEVICE
    reg  [4:0]  rx_pins = 5'd0;
    wire        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
    wire [3:0]  eth_txd;
    wire        eth_mdio;
    wire        reg_req, reg_write, sdram_reg_req, sdram_reg_write;
    wire [15:0] reg_addr, sdram_reg_addr;
    wire [31:0] reg_wdata, sdram_reg_wdata;
    reg  [31:0] reg_rdata = 0, sdram_reg_rdata = 0;
    reg         reg_ack = 1'b0, sdram_reg_ack = 1'b0;
    wire        host_activity, phy_link_up;
    wire        bulk_ready, bulk_req, bulk_write, bulk_ack, bulk_refuse, bulk_wr_take, bulk_rd_valid, bulk_done;
    wire [23:0] bulk_addr;
    wire [9:0]  bulk_len;
    wire [15:0] bulk_wr_data, bulk_rd_data, rx_bad_frames, rx_dropped_frames;

    eth_unit #(.PHY_RESET_CYCLES(200), .PHY_START_CYCLES(100), .POLL_CYCLES(2000),
               .REPLY_TIMEOUT(60000)) dut (
        .clk_eth_rx(eth_rxc), .rst_eth_rx(rst_eth_rx), .clk_eth_tx(clk_eth_tx),
        .clk_eth_tx90(clk_eth_tx90), .rst_eth_tx(rst_eth_tx), .rst_phy(rst_phy),
        .eth_rx_ctl(rx_pins[4]), .eth_rxd(rx_pins[3:0]),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
        .clk_solver(clk_solver), .rst_solver(rst_solver),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack), .host_activity(host_activity), .phy_link_up(phy_link_up),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
        .sdram_reg_req(sdram_reg_req), .sdram_reg_write(sdram_reg_write), .sdram_reg_addr(sdram_reg_addr),
        .sdram_reg_wdata(sdram_reg_wdata), .sdram_reg_rdata(sdram_reg_rdata), .sdram_reg_ack(sdram_reg_ack),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done),
        .rx_bad_frames(rx_bad_frames), .rx_dropped_frames(rx_dropped_frames));

    integer failures = 0;
    task fail;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            $display("FAIL %0t %0s", $time, text);
        end
    endtask

    // PHY TRANSMIT TOWARDS THE DEVICE
    // Data changes 2 ns before each RXC edge, as the PHY's internal clock
    // delay leaves it at the pins.
    reg [8:0] phy_byte = 9'd0;
    initial begin phy_write = 0; phy_read = 0; end

    always @(negedge eth_rxc) begin
        if (phy_read < phy_write) begin
            phy_byte = phy_queue[phy_read];
            phy_read = phy_read + 1;
        end else
            phy_byte = 9'd0;
        #(rx_half - 2.0) rx_pins = {phy_byte[8], phy_byte[3:0]};
    end

    always @(posedge eth_rxc)
        #(rx_half - 2.0) rx_pins = {phy_byte[8], phy_byte[7:4]};

    // PHY RECEIVE FROM THE DEVICE
    reg [7:0]  reply_store [0:1048575];
    integer    reply_start [0:1023];
    integer    reply_length [0:1023];
    integer    replies = 0, consumed = 0, store_fill = 0;
    reg [3:0]  low_nibble;
    reg        low_ctl;
    integer    octets = 0, frame_begin = 0;
    reg [31:0] monitor_crc;

    always @(posedge eth_txc) begin
        low_nibble = eth_txd;
        low_ctl    = eth_tx_ctl;
    end

    always @(negedge eth_txc) begin
        if (low_ctl !== eth_tx_ctl)
            fail("tx_ctl differs between edges");
        if (low_ctl) begin
            if (octets == 0) frame_begin = store_fill;
            reply_store[store_fill] = {eth_txd, low_nibble};
            store_fill = store_fill + 1;
            octets = octets + 1;
        end else if (octets != 0) begin
            check_reply_frame;
            octets = 0;
        end
    end

    task check_reply_frame;
        integer i;
        begin
            for (i = 0; i < 7; i = i + 1)
                if (reply_store[frame_begin + i] !== 8'h55) fail("preamble");
            if (reply_store[frame_begin + 7] !== 8'hD5) fail("SFD");
            monitor_crc = 32'hFFFFFFFF;
            for (i = 8; i < octets; i = i + 1)
                monitor_crc = crc_byte(monitor_crc, reply_store[frame_begin + i]);
            if (monitor_crc !== 32'hDEBB20E3) fail("reply FCS");
            if (octets - 8 < 64) fail("reply shorter than 64 bytes");
            reply_start[replies % 1024]  = frame_begin + 8;
            reply_length[replies % 1024] = octets - 12;
            replies = replies + 1;
        end
    endtask

    // Inter-frame gap of the device.
    realtime last_end = 0;
    always @(negedge eth_tx_ctl) last_end = $realtime;
    always @(posedge eth_tx_ctl)
        if (last_end != 0 && $realtime - last_end < 95.0) fail("inter-frame gap under 12 bytes");

    // REPLY ACCESS
    integer current;
    function [7:0] rb;
        input integer offset;
        rb = reply_store[reply_start[current % 1024] + offset];
    endfunction
    function [31:0] rw;
        input integer offset;
        rw = {rb(offset), rb(offset + 1), rb(offset + 2), rb(offset + 3)};
    endfunction

    reg got;
    task wait_reply;
        input integer timeout_ns;
        integer waited;
        begin
            waited = 0;
            while (replies <= consumed && waited < timeout_ns) begin
                #100;
                waited = waited + 100;
            end
            got = replies > consumed;
            if (got) begin
                current  = consumed;
                consumed = consumed + 1;
            end
        end
    endtask

    // Checks the addresses and the IP checksum of a UDP reply.
    task check_udp_reply;
        input [15:0] source_port;
        integer i;
        reg [31:0] sum;
        begin
            if ({rb(0), rb(1), rb(2), rb(3), rb(4), rb(5)} !== HOST_MAC) fail("reply destination MAC");
            if ({rb(6), rb(7), rb(8), rb(9), rb(10), rb(11)} !== DEVICE_MAC) fail("reply source MAC");
            if ({rb(12), rb(13)} !== 16'h0800) fail("reply ethertype");
            sum = 0;
            for (i = 14; i < 34; i = i + 2) sum = sum + {rb(i), rb(i + 1)};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            if (sum[15:0] !== 16'hFFFF) fail("reply IP checksum");
            if (rw(26) !== DEVICE_IP || rw(30) !== HOST_IP) fail("reply IP addresses");
            if ({rb(34), rb(35)} !== source_port || {rb(36), rb(37)} !== HOST_PORT) fail("reply ports");
            if ({rb(38), rb(39)} + 16'd34 !== {rb(16), rb(17)} + 16'd14) fail("reply UDP length");
        end
    endtask

    reg [7:0]  reply_status;
    reg [31:0] reply_last;
    reg [31:0] reply_echo;
    reg [15:0] reply_count;

    // Sends a register request and checks the number, op and status of its reply.
    task request;
        input [31:0]  number;
        input [7:0]   op;
        input [15:0]  address;
        input [31:0]  argument;
        input integer words;
        input [7:0]   status;
        begin
            build_register(number, op, address, argument, words);
            transmit_frame;
            expect_reply(number, op, status);
        end
    endtask

    task expect_reply;
        input [31:0] number;
        input [7:0]  op;
        input [7:0]  status;
        begin
            wait_reply(400000);
            if (!got) fail("no register reply");
            else begin
                check_udp_reply(REG_PORT);
                reply_status = rw(46) >> 16;
                reply_count  = rw(46);
                reply_last   = rw(50);
                reply_echo   = rw(54);
                if (rw(42) !== number) fail("reply number");
                if (rw(46) >> 24 !== op) fail("reply op");
                if (reply_status !== status) begin
                    fail("reply status");
                    $display("     number %0d op %0d status %0d, expected %0d", number, op, reply_status, status);
                end
            end
        end
    endtask

    task expect_silence;
        input integer time_ns;
        begin
            wait_reply(time_ns);
            if (got) begin
                fail("unexpected reply");
                $display("     words %h %h %h", rw(42), rw(46), rw(50));
            end
        end
    endtask

    // The host takes only the open reply that echoes its opening number.
    task open_session;
        input [15:0]  address;
        input [31:0]  number;
        input [31:0]  opening;
        input [7:0]   status;
        integer       tries;
        begin
            build_register(number, OP_OPEN, address, opening, 0);
            transmit_frame;
            tries = 0;
            got   = 1'b0;
            while (tries < 4) begin
                wait_reply(400000);
                if (!got) tries = 4;
                else if (rw(54) === opening && rw(46) >> 24 === OP_OPEN) tries = 5;
                else tries = tries + 1;
            end
            if (tries != 5) fail("no open reply with the opening number");
            else begin
                reply_status = rw(46) >> 16;
                reply_last   = rw(50);
                if (reply_status !== status) fail("open status");
            end
        end
    endtask

    // SOLVER-DOMAIN REGISTER SLAVE
    // Blocks 0x0 to 0xB answer after solver_delay cycles, others never.
    reg [31:0] solver_mem [0:65535];
    integer    solver_delay = 2, solver_countdown = -1, solver_accesses = 0;
    integer    arm_writes = 0, flight_writes = 0;
    reg        solver_pending_write;
    reg [15:0] solver_pending_addr;
    reg [31:0] solver_pending_data;

    always @(posedge clk_solver) begin
        reg_ack <= 1'b0;
        if (rst_solver)
            solver_countdown = -1;
        else if (reg_req && reg_addr[15:12] <= 4'hB) begin
            solver_pending_write = reg_write;
            solver_pending_addr  = reg_addr;
            solver_pending_data  = reg_wdata;
            solver_countdown     = solver_delay;
        end
        if (solver_countdown == 0) begin
            if (solver_pending_write) begin
                solver_mem[solver_pending_addr] = solver_pending_data;
                if (solver_pending_addr == 16'h0010) arm_writes = arm_writes + 1;
                if (solver_pending_addr == 16'h0030) flight_writes = flight_writes + 1;
            end
            reg_rdata <= solver_mem[solver_pending_addr];
            reg_ack   <= 1'b1;
            solver_accesses = solver_accesses + 1;
        end
        if (solver_countdown >= 0) solver_countdown = solver_countdown - 1;
    end

    // SDRAM-DOMAIN REGISTER SLAVE
    reg [31:0] sdram_regs [0:4095];
    always @(posedge clk_sdram) begin
        sdram_reg_ack <= 1'b0;
        if (sdram_reg_req && sdram_reg_addr[15:12] == 4'hC) begin
            if (sdram_reg_write) sdram_regs[sdram_reg_addr[11:0]] = sdram_reg_wdata;
            sdram_reg_rdata <= sdram_regs[sdram_reg_addr[11:0]];
            sdram_reg_ack   <= 1'b1;
        end
    end

    // SDRAM BULK PORT AND MEMORY
    // The SDRAM unit's own bulk port, with the arbiter and controller replaced
    // by a memory that serves one piece at a time at the full rate.
    reg         case_running = 1'b0;
    wire        arb_valid, arb_write;
    wire [23:0] arb_addr;
    wire [6:0]  arb_len;
    wire [15:0] arb_wr_data;
    reg         arb_take = 1'b0, arb_wr_take = 1'b0, arb_rd_valid = 1'b0;
    reg         arb_hold = 1'b0;        // memory serves nothing while set
    reg  [15:0] rd_data = 16'd0;
    reg  [15:0] memory [0:65535];
    reg  [23:0] piece_addr;
    integer     piece_left = 0;
    reg         piece_write;
    wire [15:0] bulk_refused;

    sdram_bulk bulk_port (
        .clk(clk_sdram), .rst(rst_sdram), .ctrl_ready(1'b1), .case_running(case_running),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done),
        .arb_valid(arb_valid), .arb_write(arb_write), .arb_addr(arb_addr), .arb_len(arb_len),
        .arb_take(arb_take), .arb_wr_take(arb_wr_take), .arb_wr_data(arb_wr_data),
        .arb_rd_valid(arb_rd_valid), .rd_data(rd_data), .refused_count(bulk_refused));

    always @(posedge clk_sdram) begin
        if (arb_wr_take) begin
            memory[piece_addr[15:0]] = arb_wr_data;
            piece_addr = piece_addr + 1;
        end
        arb_take     <= 1'b0;
        arb_wr_take  <= 1'b0;
        arb_rd_valid <= 1'b0;
        if (rst_sdram)
            piece_left = 0;
        else if (piece_left == 0 && arb_valid && !arb_take && !arb_hold) begin
            arb_take    <= 1'b1;
            piece_addr   = arb_addr;
            piece_left   = arb_len;
            piece_write  = arb_write;
        end else if (piece_left > 0 && !arb_take) begin
            if (piece_write)
                arb_wr_take <= 1'b1;
            else begin
                arb_rd_valid <= 1'b1;
                rd_data      <= memory[piece_addr[15:0]];
                piece_addr    = piece_addr + 1;
            end
            piece_left = piece_left - 1;
        end
    end

    // PHY MANAGEMENT MODEL
    // Answers a read of register 1 with the link bit from phy_link.
    reg        phy_link = 1'b1;
    reg        mdio_drive = 1'b0;
    reg        mdio_value = 1'b1;
    reg [63:0] mdio_shift = 64'd0;
    integer    mdio_bits = -1;
    reg [15:0] bmsr;
    assign eth_mdio = mdio_drive ? mdio_value : 1'bz;
    pullup (eth_mdio);

    always @(posedge eth_mdc) begin
        mdio_shift = {mdio_shift[62:0], eth_mdio};
        if (mdio_bits < 0 && mdio_shift[13:0] == {2'b01, 2'b10, 5'd1, 5'd1} && &mdio_shift[45:14])
            mdio_bits = 0;
        else if (mdio_bits >= 0) begin
            #20;
            bmsr = {13'd0, phy_link, 2'b01};
            if (mdio_bits == 0) begin mdio_drive = 1'b1; mdio_value = 1'b0; end
            else if (mdio_bits <= 16) mdio_value = bmsr[16 - mdio_bits];
            else begin mdio_drive = 1'b0; mdio_bits = -2; end
            mdio_bits = mdio_bits + 1;
        end
    end

    integer activity = 0;
    always @(posedge clk_solver) if (host_activity) activity = activity + 1;

    // RECEIVE FIFO REFUSALS
    // Counts the bytes that the receive crossing refuses, sampled between
    // edges, and those refused after the last byte time of their frame.
    integer refused_bytes = 0, last_byte_refusals = 0;
    always @(negedge eth_rxc)
        if (dut.core.rx_crossing.wr_en && dut.core.rx_crossing.wr_full && !dut.core.rx_crossing.wr_data[9]) begin
            refused_bytes = refused_bytes + 1;
            if (!dut.core.mac_rx.rx_valid) last_byte_refusals = last_byte_refusals + 1;
        end

    // BUS CONTROL OUTPUTS AFTER RESET
    always @(posedge clk_solver)
        if (!rst_solver && (reg_req === 1'bx || reg_write === 1'bx)) fail("unknown solver bus control");
    always @(posedge clk_sdram)
        if (!rst_sdram && (bulk_req === 1'bx || sdram_reg_req === 1'bx)) fail("unknown SDRAM bus control");
    always @(posedge clk_eth_tx)
        if (!rst_eth_tx && (eth_tx_ctl === 1'bx)) fail("unknown tx_ctl");

    `include "tb_eth_cases.vh"

endmodule
