// TEST SEQUENCE
integer    i, accesses, stale, left, stall_from, bad_before, kept, dropped;
reg [31:0] number;
reg [31:0] expected;
reg        inject_stale = 1'b0;

task eth_reset;
    begin
        @(posedge clk_eth_tx);
        rst_eth_tx = 1'b1;
        rst_eth_rx = 1'b1;
        phy_write  = phy_read;
        #200;
        @(posedge clk_eth_tx);
        rst_eth_tx = 1'b0;
        @(posedge eth_rxc);
        rst_eth_rx = 1'b0;
    end
endtask

// A duplicate of reply stale arrives ahead of the device's next reply.
task replay_reply;
    input integer index;
    begin
        reply_start[replies % 1024]  = reply_start[index % 1024];
        reply_length[replies % 1024] = reply_length[index % 1024];
        replies = replies + 1;
    end
endtask

initial begin
    spoil_ip_checksum  = 1'b0;
    spoil_udp_checksum = 1'b0;
    spoil_fcs          = 1'b0;
    for (i = 0; i < 65536; i = i + 1) begin
        solver_mem[i] = 32'd0;
        memory[i]     = 16'd0;
    end
    for (i = 0; i < 4096; i = i + 1) sdram_regs[i] = 32'd0;

    #100 rst_phy = 1'b0;
    #30  rst_sdram = 1'b0;
    #40  rst_solver = 1'b0;
    #50  rst_eth_tx = 1'b0;
    #20  rst_eth_rx = 1'b0;
    #20000;
    if (eth_rst_n !== 1'b1) fail("PHY reset not released");

    // ARP
    build_arp_request;
    transmit_frame;
    wait_reply(100000);
    if (!got) fail("no ARP reply");
    else begin
        if ({rb(12), rb(13)} !== 16'h0806 || {rb(20), rb(21)} !== 16'h0002) fail("ARP reply type");
        if ({rb(22), rb(23), rb(24), rb(25), rb(26), rb(27)} !== DEVICE_MAC) fail("ARP sender MAC");
        if (rw(28) !== DEVICE_IP || rw(38) !== HOST_IP) fail("ARP addresses");
        if ({rb(0), rb(1), rb(2), rb(3), rb(4), rb(5)} !== HOST_MAC) fail("ARP destination");
    end
    $display("ARP done");

    // SOLVER SESSION, READ AND WRITE
    open_session(16'h0000, 100, 1, ST_RESTARTED);
    if (reply_last !== 100) fail("open did not take the host's number");
    write_words[0] = 32'd0;
    request(101, OP_WRITE, 16'h0010, 1, 1, ST_OK);
    request(102, OP_READ, 16'h0010, 1, 0, ST_OK);
    if (rw(58) !== 32'd0 || reply_count !== 1) fail("read of 0x0010");

    for (i = 0; i < 256; i = i + 1) write_words[i] = 32'hA5000000 + i * 32'h00010203;
    request(103, OP_WRITE, 16'h4000, 256, 256, ST_OK);
    if (reply_count !== 256) fail("256-word write count");
    for (i = 0; i < 256; i = i + 1)
        if (solver_mem[16'h4000 + i] !== write_words[i]) fail("256-word write data");
    request(104, OP_READ, 16'h4000, 256, 0, ST_OK);
    for (i = 0; i < 256; i = i + 1)
        if (rw(58 + 4*i) !== write_words[i]) fail("256-word read data");
    accesses = solver_accesses;
    solver_mem[16'h4000] = 32'hDEADBEEF;
    request(104, OP_READ, 16'h4000, 256, 0, ST_OK);
    if (solver_accesses !== accesses) fail("repeat of the last number executed again");
    if (rw(58) !== write_words[0] || reply_count !== 256) fail("repeat did not give the stored reply");
    $display("read and write done");

    // OTHER NUMBERS
    request(110, OP_READ, 16'h0010, 1, 0, ST_WRONG_NUMBER);
    if (reply_last !== 104) fail("wrong-number reply does not give the last number");

    // DAMAGED FRAMES
    write_words[0] = 32'h00000BAD;
    spoil_fcs = 1'b1;
    build_register(105, OP_WRITE, 16'h0020, 1, 1);
    transmit_frame;
    spoil_fcs = 1'b0;
    expect_silence(30000);
    spoil_ip_checksum = 1'b1;
    build_register(105, OP_WRITE, 16'h0020, 1, 1);
    transmit_frame;
    spoil_ip_checksum = 1'b0;
    expect_silence(30000);
    spoil_udp_checksum = 1'b1;
    build_register(105, OP_WRITE, 16'h0020, 1, 1);
    transmit_frame;
    spoil_udp_checksum = 1'b0;
    expect_silence(30000);
    if (solver_mem[16'h0020] !== 32'd0) fail("damaged frame executed");
    if (rx_bad_frames == 16'd0) fail("bad FCS not counted");

    request(105, OP_WRITE, 16'hD000, 1, 1, ST_NO_ACK);
    if (reply_count !== 0) fail("no-ack count");
    request(106, OP_READ, 16'h0010, 0, 0, ST_BAD_REQUEST);
    request(106, OP_READ, 16'h0FF0, 32, 0, ST_BAD_REQUEST);
    $display("damaged and refused done");

    // DELAYED ARM (bus_delayed_arm)
    write_words[0] = 32'd1;
    build_register(106, OP_WRITE, 16'h0010, 1, 1);
    save_frame;
    transmit_frame;
    expect_reply(106, OP_WRITE, ST_OK);
    if (solver_mem[16'h0010] !== 32'd1) fail("arm not written");
    write_words[0] = 32'd0;
    request(107, OP_WRITE, 16'h0010, 1, 1, ST_OK);
    send_saved;
    expect_reply(106, OP_WRITE, ST_WRONG_NUMBER);
    if (reply_last + 1 !== 108) fail("late arm reply does not give 108 as expected");
    if (solver_mem[16'h0010] !== 32'd0 || arm_writes !== 3) fail("late arm executed");
    $display("delayed arm done");

    // SDRAM SESSION
    open_session(16'hC000, 500, 2, ST_RESTARTED);
    write_words[0] = 32'h000055AA;
    request(501, OP_WRITE, 16'hC005, 1, 1, ST_OK);
    if (sdram_regs[5] !== 32'h000055AA) fail("SDRAM register write");
    request(502, OP_READ, 16'hC005, 1, 0, ST_OK);
    if (rw(58) !== 32'h000055AA) fail("SDRAM register read");

    // DELAYED BULK WRITE (bus_delayed_bulk_write)
    request(503, OP_BULK_OPEN, 16'hC000, 1, 0, ST_OK);
    for (i = 0; i < 512; i = i + 1) bulk_words[i] = 16'h1000 + i;
    build_bulk(1, BULK_WRITE, 32'h1B88000, 1024);
    save_frame;
    transmit_frame;
    wait_reply(200000);
    if (!got || rw(42) !== 1 || rw(46) !== {BULK_WRITE, ST_OK, 16'd1024}) fail("bulk D1 reply");
    for (i = 0; i < 512; i = i + 1)
        if (memory[16'h4000 + i] !== 16'h1000 + i) fail("bulk D1 data");
    request(504, OP_BULK_OPEN, 16'hC000, 2, 0, ST_OK);
    for (i = 0; i < 512; i = i + 1) bulk_words[i] = 16'h2000 + 3 * i;
    build_bulk(2, BULK_WRITE, 32'h1B88000, 1024);
    transmit_frame;
    wait_reply(200000);
    if (!got || rw(46) !== {BULK_WRITE, ST_OK, 16'd1024}) fail("bulk D2 reply");
    send_saved;
    expect_silence(60000);
    build_bulk(2, BULK_READ, 32'h1B88000, 1024);
    transmit_frame;
    wait_reply(200000);
    if (!got || rw(46) !== {BULK_READ, ST_OK, 16'd1024} || rw(50) !== 32'h1B88000) fail("bulk read reply");
    else begin
        check_udp_reply(BULK_PORT);
        for (i = 0; i < 512; i = i + 1)
            if ({rb(55 + 2*i), rb(54 + 2*i)} !== 16'h2000 + 3 * i) fail("bulk read data is not D2");
    end

    // LIBRARY WRITE WHILE A CASE RUNS
    case_running = 1'b1;
    build_bulk(2, BULK_WRITE, 32'h0000100, 64);
    transmit_frame;
    wait_reply(200000);
    if (!got || rw(46) !== {BULK_WRITE, ST_REFUSED, 16'd64}) fail("library write not refused");
    case_running = 1'b0;
    build_bulk(2, BULK_WRITE, 32'h0000101, 64);
    transmit_frame;
    wait_reply(200000);
    if (!got || rw(46) >> 16 !== {BULK_WRITE, ST_BAD_REQUEST}) fail("odd bulk address not refused");
    $display("bulk done");

    // LATE BULK RESULT (bus_late_bulk_result)
    // A read held in the SDRAM past the reply timeout completes while the
    // next read waits, and its data must not answer the next read.
    for (i = 0; i < 8; i = i + 1) memory[16'h5000 + i] = 16'h5500 + i;
    arb_hold = 1'b1;
    build_bulk(2, BULK_READ, 32'h1B88000, 16);
    transmit_frame;
    expect_silence(520000);
    build_bulk(2, BULK_READ, 32'h1B8A000, 16);
    transmit_frame;
    #2000 arb_hold = 1'b0;
    wait_reply(200000);
    if (!got || rw(46) !== {BULK_READ, ST_OK, 16'd16} || rw(50) !== 32'h1B8A000) fail("late bulk result reply");
    else
        for (i = 0; i < 8; i = i + 1)
            if ({rb(55 + 2*i), rb(54 + 2*i)} !== 16'h5500 + i) fail("late bulk result taken for the next read");
    expect_silence(40000);
    $display("late bulk result done");

    // RESET WITH A WRITE IN FLIGHT (bus_reset_write_in_flight)
    write_words[0] = 32'h00001234;
    build_register(108, OP_WRITE, 16'h0030, 1, 1);
    save_frame;
    transmit_frame;
    wait_reply(400000);
    if (!got) fail("write 108 did not execute");
    eth_reset;
    write_words[0] = 32'h00009999;
    build_register(109, OP_WRITE, 16'h0030, 1, 1);
    transmit_frame;
    expect_reply(109, OP_WRITE, ST_NO_SESSION);
    if (solver_mem[16'h0030] !== 32'h00001234) fail("request after the reset had an effect");
    open_session(16'h0000, 0, 3, ST_OK);
    stale = current;
    if (reply_last !== 108) fail("open after the reset does not give 108");
    send_saved;
    expect_reply(108, OP_WRITE, ST_OK);
    if (flight_writes !== 1) fail("write in flight executed twice");
    $display("reset with a write in flight done");

    // STALE OPEN REPLY (bus_stale_open_reply)
    eth_reset;
    build_register(109, OP_READ, 16'h0010, 1, 0);
    transmit_frame;
    expect_reply(109, OP_READ, ST_NO_SESSION);
    build_register(0, OP_OPEN, 16'h0000, 4, 0);
    transmit_frame;
    replay_reply(stale);
    got = 1'b0;
    wait_reply(400000);
    if (!got || rw(54) !== 3) fail("held open reply not presented");
    wait_reply(400000);
    if (!got || rw(54) !== 4) fail("no open reply with opening number 4");
    if (rw(50) !== 108) fail("second open does not give 108");
    $display("stale open reply done");

    // ETHERNET RESET IN MID-PACKET
    for (i = 0; i < 512; i = i + 1) bulk_words[i] = 16'h7700 + i;
    build_bulk(2, BULK_WRITE, 32'h1B89000, 1024);
    transmit_frame;
    #4000;
    eth_reset;
    open_session(16'h0000, 0, 5, ST_OK);
    if (reply_last !== 108) fail("open after the mid-packet reset");
    for (i = 0; i < 512; i = i + 1)
        if (memory[16'h4800 + i] !== 16'd0) fail("cut bulk packet wrote");
    write_words[0] = 32'h00000005;
    request(109, OP_WRITE, 16'h0050, 1, 1, ST_OK);
    $display("mid-packet reset done");

    // SOLVER RESET WITH A WRITE IN FLIGHT
    solver_delay = 150;
    write_words[0] = 32'h00000007;
    build_register(110, OP_WRITE, 16'h0040, 1, 1);
    transmit_frame;
    @(posedge clk_solver);
    while (!(reg_req && reg_addr == 16'h0040)) @(posedge clk_solver);
    #100 rst_solver = 1'b1;
    expect_reply(110, OP_WRITE, ST_PORT_RESET);
    request(111, OP_READ, 16'h0040, 1, 0, ST_PORT_RESET);
    @(posedge clk_solver);
    rst_solver = 1'b0;
    solver_delay = 2;
    request(111, OP_READ, 16'h0040, 1, 0, ST_NO_SESSION);
    if (solver_mem[16'h0040] !== 32'd0) fail("cut write completed");
    open_session(16'h0000, 1000, 7, ST_RESTARTED);
    if (reply_last !== 1000) fail("open after the solver reset");
    request(1001, OP_READ, 16'h0050, 1, 0, ST_OK);
    if (rw(58) !== 32'h00000005) fail("read after the solver reset");
    $display("solver reset done");

    // SDRAM RESET WITH A BULK READ IN FLIGHT
    build_bulk(2, BULK_READ, 32'h1B88000, 1024);
    transmit_frame;
    @(posedge clk_sdram);
    while (!bulk_req) @(posedge clk_sdram);
    #30 rst_sdram = 1'b1;
    wait_reply(200000);
    if (!got || rw(46) >> 16 !== {BULK_READ, ST_PORT_RESET}) fail("bulk read in an SDRAM reset");
    #500;
    @(posedge clk_sdram);
    rst_sdram = 1'b0;
    build_bulk(2, BULK_WRITE, 32'h1B88000, 64);
    transmit_frame;
    expect_silence(40000);
    if (memory[16'h4000] !== 16'h2000) fail("bulk write without an open transfer");
    open_session(16'hC000, 700, 8, ST_RESTARTED);
    $display("SDRAM reset done");

    // RECEIVE FIFO FILLED WHILE THE READER STALLS
    // The parser stops reading when a frame has a given number of bytes left,
    // so the FIFO fills at a different byte of each frame. A frame with a
    // refused byte is dropped and counted, and its copy after the stall is
    // kept.
    number  = 1002;
    kept    = 0;
    dropped = 0;
    for (left = 6; left <= 24; left = left + 1) begin
        write_words[0] = 32'h5AF00000 + left;
        build_register(number, OP_WRITE, 16'h0060, 1, 1);
        save_frame;
        bad_before    = rx_bad_frames;
        accesses      = solver_accesses;
        refused_bytes = 0;
        stall_from    = phy_write + 8 + frame_length + 4 - left;
        transmit_frame;
        // The read enable is forced and released between edges of the
        // reader's clock. At an edge the parser and the FIFO could otherwise
        // sample it on different sides of the change, and the parser would
        // take the head byte twice.
        while (phy_read <= stall_from) @(negedge eth_rxc);
        @(negedge clk_eth_tx);
        force dut.core.parser.fifo_rd_en = 1'b0;
        while (phy_read < phy_write) @(negedge eth_rxc);
        repeat (4) @(posedge clk_eth_tx);
        if (dut.core.rx_crossing.rd_en !== 1'b0) fail("receive FIFO read during the stall");
        @(negedge clk_eth_tx);
        release dut.core.parser.fifo_rd_en;
        wait_reply(30000);
        if (refused_bytes == 0) begin
            kept = kept + 1;
            if (!got || rw(42) !== number || rw(46) >> 16 !== {OP_WRITE, ST_OK}) fail("frame that fit the stalled FIFO");
            if (solver_mem[16'h0060] !== write_words[0]) fail("frame that fit the stalled FIFO did not write");
        end else begin
            dropped = dropped + 1;
            if (got) begin
                fail("frame with a byte refused by the receive FIFO was kept");
                $display("     %0d bytes left at the stall, %0d refused", left, refused_bytes);
            end
            if (rx_bad_frames !== bad_before + 16'd1) fail("frame with a refused byte not counted");
            send_saved;
            expect_reply(number, OP_WRITE, ST_OK);
            if (solver_mem[16'h0060] !== write_words[0] || solver_accesses !== accesses + 1)
                fail("copy after the stall did not write exactly once");
        end
        number = number + 1;
    end
    if (last_byte_refusals == 0) fail("no stall refused the last byte of a frame");
    $display("receive FIFO stall done, %0d frames kept, %0d dropped, %0d with the last byte refused",
             kept, dropped, last_byte_refusals);

    // LINK LOSS
    if (phy_link_up !== 1'b1) fail("link not up from MDIO");
    phy_link = 1'b0;
    #120000;
    if (phy_link_up !== 1'b0) fail("link loss not seen");

    if (activity < 20) fail("host activity pulses missing");
    $display("%0d replies, %0d host activity pulses, %0d bad frames, %0d dropped",
             replies, activity, rx_bad_frames, rx_dropped_frames);
    if (failures == 0) $display("PASS tb_eth");
    else $display("FAIL tb_eth with %0d failures", failures);
    $finish;
end

initial begin
    #20000000;
    fail("time-out");
    $finish;
end
