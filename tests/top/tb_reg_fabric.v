// Testbench for the solver-domain register fabric with stand-in units and the reset control block.
`timescale 1ns/1ps

// Stand-in unit: a register file on the blocks it serves, answering after a
// set number of cycles, with junk on its read data while it is idle.
module fabric_unit_model #(
    parameter [15:0] BLOCKS  = 16'd0,
    parameter        LATENCY = 1,
    parameter [7:0]  TAG     = 8'd0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire [31:0] reg_rdata,
    output reg         reg_ack,
    input  wire [15:0] extra_wait           // added to LATENCY for the next request
);

    reg  [31:0] words [0:255];
    reg  [31:0] value;
    reg  [15:0] remaining;
    reg         held_write;
    reg  [15:0] held_addr;
    reg  [31:0] held_wdata;
    reg  [31:0] junk;
    integer     requests;
    integer     errors;
    integer     k;

    initial begin
        for (k = 0; k < 256; k = k + 1)
            words[k] = 32'd0;
        requests = 0;
        errors   = 0;
        junk     = {8'hA5, TAG, 16'h0001};
    end

    wire [7:0] word_index = {reg_addr[15:12], reg_addr[3:0]};
    wire [7:0] held_index = {held_addr[15:12], held_addr[3:0]};

    assign reg_rdata = reg_ack ? value : junk;

    always @(posedge clk)
        junk <= {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_ack   <= 1'b0;
            remaining <= 16'd0;
        end else begin
            reg_ack <= 1'b0;
            if (reg_req) begin
                requests = requests + 1;
                if (!BLOCKS[reg_addr[15:12]]) begin
                    errors = errors + 1;
                    $display("FAIL %0t: unit %0d got a request for block %h", $realtime, TAG, reg_addr[15:12]);
                end
                if (remaining != 16'd0) begin
                    errors = errors + 1;
                    $display("FAIL %0t: unit %0d got a request while busy", $realtime, TAG);
                end
                if (LATENCY + extra_wait == 1) begin
                    reg_ack <= 1'b1;
                    value   <= reg_write ? 32'd0 : words[word_index];
                    if (reg_write)
                        words[word_index] <= reg_wdata;
                end else begin
                    remaining  <= LATENCY + extra_wait - 16'd1;
                    held_write <= reg_write;
                    held_addr  <= reg_addr;
                    held_wdata <= reg_wdata;
                end
            end else if (remaining != 16'd0) begin
                remaining <= remaining - 16'd1;
                if (remaining == 16'd1) begin
                    reg_ack <= 1'b1;
                    value   <= held_write ? 32'd0 : words[held_index];
                    if (held_write)
                        words[held_index] <= held_wdata;
                end
            end
        end

endmodule

module tb_reg_fabric;

    // REGISTER MAP
    localparam UNITS       = 7;
    localparam [16*UNITS-1:0] UNIT_BLOCKS =
        {16'h8000, 16'h0800, 16'h0400, 16'h0200, 16'h0100, 16'h00F0, 16'h000B};
    localparam UNIT_ENGINES = 1;
    localparam UNIT_RESET   = 6;
    localparam [15:0] UNUSED_BLOCKS = 16'h7004;

    // FIGURES OF THE INTERFACE DESCRIPTION
    localparam ACK_TIMEOUT   = 255;         // cycles the sequencer waits
    localparam ADDED         = 6;           // unit's own latency + 6 at the sequencer
    localparam UNUSED_ACK    = 2;           // unused block
    localparam UNIT_SEES     = 3;           // cycle in which the unit sees the request
    localparam RESET_LEAD    = 6;           // reset starts this many cycles after the acknowledge
    localparam PULSE_CYCLES  = 256;

    // CLOCK
    reg clk = 1'b0;
    always #6.667 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // RESETS
    // The fabric and the stand-ins are in the solver domain. The reset control
    // block sees only the power-up reset, and its solver bit resets the
    // solver domain through the same synchronizer as in the top level.
    reg        rst_power   = 1'b1;
    reg        bench_reset = 1'b1;
    wire [5:0] reset_request;
    wire       rst_solver;

    reset_sync solver_reset (.clk(clk), .rst_in(bench_reset | reset_request[0]), .rst_out(rst_solver));

    // MASTER
    reg         m_req   = 1'b0;
    reg         m_write = 1'b0;
    reg  [15:0] m_addr  = 16'd0;
    reg  [31:0] m_wdata = 32'd0;
    wire [31:0] m_rdata;
    wire        m_ack;

    // DEVICE UNDER TEST
    wire [UNITS-1:0]    unit_req;
    wire [UNITS-1:0]    unit_write;
    wire [16*UNITS-1:0] unit_addr;
    wire [32*UNITS-1:0] unit_wdata;
    wire [32*UNITS-1:0] unit_rdata;
    wire [UNITS-1:0]    unit_ack;

    reg_fabric #(.UNITS(UNITS), .UNIT_BLOCKS(UNIT_BLOCKS)) dut (
        .clk(clk), .rst(rst_solver),
        .reg_req(m_req), .reg_write(m_write), .reg_addr(m_addr), .reg_wdata(m_wdata),
        .reg_rdata(m_rdata), .reg_ack(m_ack),
        .unit_req(unit_req), .unit_write(unit_write), .unit_addr(unit_addr), .unit_wdata(unit_wdata),
        .unit_rdata(unit_rdata), .unit_ack(unit_ack));

    // UNITS
    reg [15:0] engine_wait = 16'd0;
    reg [15:0] no_wait     = 16'd0;

    fabric_unit_model #(.BLOCKS(16'h000B), .LATENCY(1), .TAG(0)) solver_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[0]), .reg_write(unit_write[0]),
        .reg_addr(unit_addr[15:0]), .reg_wdata(unit_wdata[31:0]), .reg_rdata(unit_rdata[31:0]),
        .reg_ack(unit_ack[0]), .extra_wait(no_wait));

    fabric_unit_model #(.BLOCKS(16'h00F0), .LATENCY(2), .TAG(1)) engine_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[1]), .reg_write(unit_write[1]),
        .reg_addr(unit_addr[31:16]), .reg_wdata(unit_wdata[63:32]), .reg_rdata(unit_rdata[63:32]),
        .reg_ack(unit_ack[1]), .extra_wait(engine_wait));

    fabric_unit_model #(.BLOCKS(16'h0100), .LATENCY(1), .TAG(2)) out0_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[2]), .reg_write(unit_write[2]),
        .reg_addr(unit_addr[47:32]), .reg_wdata(unit_wdata[95:64]), .reg_rdata(unit_rdata[95:64]),
        .reg_ack(unit_ack[2]), .extra_wait(no_wait));

    fabric_unit_model #(.BLOCKS(16'h0200), .LATENCY(1), .TAG(3)) out1_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[3]), .reg_write(unit_write[3]),
        .reg_addr(unit_addr[63:48]), .reg_wdata(unit_wdata[127:96]), .reg_rdata(unit_rdata[127:96]),
        .reg_ack(unit_ack[3]), .extra_wait(no_wait));

    fabric_unit_model #(.BLOCKS(16'h0400), .LATENCY(1), .TAG(4)) demod_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[4]), .reg_write(unit_write[4]),
        .reg_addr(unit_addr[79:64]), .reg_wdata(unit_wdata[159:128]), .reg_rdata(unit_rdata[159:128]),
        .reg_ack(unit_ack[4]), .extra_wait(no_wait));

    fabric_unit_model #(.BLOCKS(16'h0800), .LATENCY(1), .TAG(5)) capture_unit (
        .clk(clk), .rst(rst_solver), .reg_req(unit_req[5]), .reg_write(unit_write[5]),
        .reg_addr(unit_addr[95:80]), .reg_wdata(unit_wdata[191:160]), .reg_rdata(unit_rdata[191:160]),
        .reg_ack(unit_ack[5]), .extra_wait(no_wait));

    reset_control #(.PULSE_CYCLES(PULSE_CYCLES)) reset_unit (
        .clk(clk), .rst_power(rst_power), .reg_req(unit_req[6]), .reg_write(unit_write[6]),
        .reg_addr(unit_addr[111:96]), .reg_wdata(unit_wdata[223:192]), .reg_rdata(unit_rdata[223:192]),
        .reg_ack(unit_ack[6]), .reset_request(reset_request));

    // SCOREBOARD
    integer errors = 0;
    integer checks = 0;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $realtime, what);
        end
    endtask

    task expect_equal(input integer got, input integer want, input [8*80-1:0] what);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0t: %0s: got %0d (0x%h), want %0d (0x%h)", $realtime, what, got, got, want, want);
            end
        end
    endtask

    function integer unit_of(input [3:0] block);
        integer u;
        begin
            unit_of = -1;
            for (u = 0; u < UNITS; u = u + 1)
                if (UNIT_BLOCKS[16 * u + block])
                    unit_of = u;
        end
    endfunction

    function integer own_latency(input integer u);
        begin
            own_latency = (u == UNIT_ENGINES) ? 2 + engine_wait : 1;
        end
    endfunction

    function integer requests_of(input integer u);
        begin
            case (u)
                0: requests_of = solver_unit.requests;
                1: requests_of = engine_unit.requests;
                2: requests_of = out0_unit.requests;
                3: requests_of = out1_unit.requests;
                4: requests_of = demod_unit.requests;
                5: requests_of = capture_unit.requests;
                default: requests_of = 0;
            endcase
        end
    endfunction

    function [31:0] stored(input integer u, input [15:0] addr);
        begin
            case (u)
                0: stored = solver_unit.words[{addr[15:12], addr[3:0]}];
                1: stored = engine_unit.words[{addr[15:12], addr[3:0]}];
                2: stored = out0_unit.words[{addr[15:12], addr[3:0]}];
                3: stored = out1_unit.words[{addr[15:12], addr[3:0]}];
                4: stored = demod_unit.words[{addr[15:12], addr[3:0]}];
                5: stored = capture_unit.words[{addr[15:12], addr[3:0]}];
                default: stored = 32'd0;
            endcase
        end
    endfunction

    // UNIT PORT MONITOR
    // Every request reaches exactly its own unit, once, with the address,
    // write bit and data of the master's access.
    reg         outstanding   = 1'b0;
    reg         late_ack_ok   = 1'b0;
    reg         expect_write  = 1'b0;
    reg  [15:0] expect_addr   = 16'd0;
    reg  [31:0] expect_wdata  = 32'd0;
    integer     expect_unit   = -1;
    integer     issued_cycle  = 0;
    integer     seen_cycle    = -1;
    integer     u_mon;

    always @(posedge clk) begin
        for (u_mon = 0; u_mon < UNITS; u_mon = u_mon + 1)
            if (unit_req[u_mon]) begin
                seen_cycle = cycle - issued_cycle;
                if (u_mon != expect_unit)
                    fail("request reached the wrong unit");
                if (unit_addr[16*u_mon +: 16] !== expect_addr || unit_write[u_mon] !== expect_write ||
                    (expect_write && unit_wdata[32*u_mon +: 32] !== expect_wdata))
                    fail("unit saw another address, write bit or data");
            end
        if (m_ack && !outstanding) begin
            if (late_ack_ok)
                late_ack_ok <= 1'b0;
            else
                fail("acknowledge with no access outstanding");
        end
    end

    // ACCESS
    // Driven like the host link's sequencer: a one-cycle request, then the
    // acknowledge is sampled in each of the following cycles up to the time-out.
    // The address and data lines change after the request cycle, because the
    // root must have taken them.
    reg  [31:0] got_rdata;
    integer     got_latency;
    reg         got_ack;

    task access(input write, input [15:0] addr, input [31:0] wdata);
        integer k;
        begin
            @(posedge clk);
            m_req        <= 1'b1;
            m_write      <= write;
            m_addr       <= addr;
            m_wdata      <= wdata;
            outstanding  <= 1'b1;
            expect_write <= write;
            expect_addr  <= addr;
            expect_wdata <= wdata;
            expect_unit  =  unit_of(addr[15:12]);
            issued_cycle =  cycle + 1;
            seen_cycle   =  -1;
            got_ack      =  1'b0;
            got_latency  =  -1;
            for (k = 0; k <= ACK_TIMEOUT && !got_ack; k = k + 1) begin
                @(posedge clk);
                if (k == 0) begin
                    m_req   <= 1'b0;
                    m_write <= ~write;
                    m_addr  <= ~addr;
                    m_wdata <= ~wdata;
                end
                if (m_ack) begin
                    got_ack     = 1'b1;
                    got_latency = k;
                    got_rdata   = m_rdata;
                    if (write && expect_unit >= 0 && expect_unit != UNIT_RESET &&
                        stored(expect_unit, addr) !== wdata)
                        fail("write not in its unit when it was acknowledged");
                end
            end
            outstanding <= 1'b0;
        end
    endtask

    // Checks data, latency and the unit's request count of one access.
    task checked(input write, input [15:0] addr, input [31:0] wdata, input [31:0] want);
        integer u;
        integer before;
        integer want_latency;
        begin
            u = unit_of(addr[15:12]);
            before = requests_of(u);
            want_latency = (u < 0) ? UNUSED_ACK : own_latency(u) + ADDED;
            access(write, addr, wdata);
            expect_equal(got_ack, 1, "acknowledge");
            expect_equal(got_latency, want_latency, "acknowledge latency");
            if (!write)
                expect_equal(got_rdata, want, "read data");
            if (u >= 0 && u != UNIT_RESET) begin
                expect_equal(requests_of(u) - before, 1, "requests at the unit");
                expect_equal(seen_cycle, UNIT_SEES, "cycle in which the unit sees the request");
            end
            if (u < 0)
                expect_equal(seen_cycle, -1, "unused block request reached a unit");
        end
    endtask

    // SEQUENCE
    integer block;
    integer round;
    integer delay;
    integer u;
    integer ack_cycle;
    integer rise_cycle;
    integer fall_cycle;
    integer before;
    reg [15:0] addr;
    reg [31:0] old_value;
    reg [31:0] new_value;
    reg [31:0] value;

    initial begin
        repeat (3) @(posedge clk);
        rst_power   <= 1'b0;
        bench_reset <= 1'b0;
        repeat (4) @(posedge clk);
        if (rst_solver)
            fail("solver reset still asserted");

        // EVERY BLOCK
        // A write of a word of each block, then a read of it straight after.
        for (round = 0; round < 2; round = round + 1)
            for (block = 0; block < 16; block = block + 1) begin
                addr  = {block[3:0], 8'h00, round[0], 3'd5};
                value = {block[3:0], 4'h0, round[7:0], 16'hC0DE} ^ (round * 32'h01010101);
                if (block == 15) begin
                    // word 0xF00D is no reset request and reads the busy bits
                    checked(1'b1, 16'hF00D, value, 32'd0);
                    checked(1'b0, 16'hF00D, 32'd0, 32'd0);
                end else begin
                    checked(1'b1, addr, value, 32'd0);
                    checked(1'b0, addr, 32'd0, UNUSED_BLOCKS[block] ? 32'd0 : value);
                end
            end
        $display("every block done");

        // WRITE THEN READ ORDERING
        // Back-to-back accesses over two units, each read returning the last
        // write to its word.
        checked(1'b1, 16'h8003, 32'h11111111, 32'd0);
        checked(1'b1, 16'h9003, 32'h22222222, 32'd0);
        checked(1'b0, 16'h8003, 32'd0, 32'h11111111);
        checked(1'b1, 16'h8003, 32'h33333333, 32'd0);
        checked(1'b0, 16'h9003, 32'd0, 32'h22222222);
        checked(1'b0, 16'h8003, 32'd0, 32'h33333333);
        checked(1'b1, 16'h4007, 32'h44444444, 32'd0);
        checked(1'b1, 16'h7007, 32'h55555555, 32'd0);
        checked(1'b0, 16'h4007, 32'd0, 32'h44444444);
        checked(1'b0, 16'hD007, 32'd0, 32'd0);
        checked(1'b0, 16'h7007, 32'd0, 32'h55555555);
        $display("ordering done");

        // SLOW UNIT
        // A unit taking 249 cycles is acknowledged at 255, the time-out. One
        // taking 250 is not, and its acknowledge comes while nothing waits.
        engine_wait = 16'd100;
        checked(1'b0, 16'h5007, 32'd0, 32'h00000000);
        engine_wait = 16'd247;
        checked(1'b0, 16'h7007, 32'd0, 32'h55555555);
        engine_wait = 16'd248;
        late_ack_ok <= 1'b1;
        access(1'b0, 16'h7007, 32'd0);
        expect_equal(got_ack, 0, "acknowledge past the time-out");
        repeat (4) @(posedge clk);
        expect_equal(late_ack_ok, 0, "late acknowledge one cycle after the time-out");
        late_ack_ok <= 1'b0;
        engine_wait = 16'd0;
        checked(1'b0, 16'h4007, 32'd0, 32'h44444444);
        $display("slow unit done");

        // REQUEST IN FLIGHT DURING A SOLVER RESET
        // The reset rises in cycle DELAY of a write to block 0x8. Up to cycle 7
        // the access is dropped wherever it is, and the unit executes it only
        // if its request cycle 3 ended before the reset. The first access
        // after the release, in its very first cycle, is served as usual.
        for (delay = 0; delay <= 9; delay = delay + 1) begin
            old_value = 32'h0BAD0000 + delay;
            new_value = 32'h600D0000 + delay;
            checked(1'b1, 16'h8009, old_value, 32'd0);
            before = requests_of(2);
            fork
                access(1'b1, 16'h8009, new_value);
                begin
                    @(posedge clk);
                    repeat (delay) @(posedge clk);
                    #3 bench_reset = 1'b1;
                    repeat (3) @(posedge clk);
                    #3 bench_reset = 1'b0;
                end
            join
            expect_equal(got_ack, delay >= 8, "acknowledge of the access cut by the reset");
            expect_equal(requests_of(2) - before, delay > UNIT_SEES, "request count at the unit after the reset");
            while (rst_solver) @(posedge clk);

            // The synchronizer releases on the second edge after its input
            // falls, and the request is set on that edge.
            bench_reset = 1'b1;
            @(posedge clk);
            #3 bench_reset = 1'b0;
            @(posedge clk);
            if (!rst_solver)
                fail("solver reset released before the second edge");
            @(posedge clk);
            m_req        <= 1'b1;
            m_write      <= 1'b0;
            m_addr       <= (delay % 2) ? 16'h8009 : 16'hE009;
            m_wdata      <= 32'd0;
            outstanding  <= 1'b1;
            expect_write <= 1'b0;
            expect_addr  <= (delay % 2) ? 16'h8009 : 16'hE009;
            expect_unit  =  (delay % 2) ? 2 : -1;
            issued_cycle =  cycle + 1;
            seen_cycle   =  -1;
            got_ack      =  1'b0;
            #1;
            if (rst_solver)
                fail("solver reset not released");
            for (round = 0; round <= ACK_TIMEOUT && !got_ack; round = round + 1) begin
                @(posedge clk);
                m_req <= 1'b0;
                if (m_ack) begin
                    got_ack     = 1'b1;
                    got_latency = round;
                    got_rdata   = m_rdata;
                end
            end
            outstanding <= 1'b0;
            expect_equal(got_ack, 1, "acknowledge of the access in the first cycle after the reset");
            expect_equal(got_latency, (delay % 2) ? 1 + ADDED : UNUSED_ACK,
                         "latency of the access in the first cycle after the reset");
            expect_equal(got_rdata, (delay % 2) ? ((delay >= 4) ? new_value : old_value) : 32'd0,
                         "read data of the access in the first cycle after the reset");
        end
        $display("reset in flight done");

        // RESET CONTROL
        // A write of the SDRAM bit, then the solver bit. The request bit rises
        // RESET_LEAD cycles after the acknowledge at the master and holds for
        // PULSE_CYCLES.
        for (round = 1; round >= 0; round = round - 1) begin
            access(1'b1, 16'hF000, 32'd1 << round);
            ack_cycle = cycle;
            expect_equal(got_ack, 1, "reset control acknowledge");
            expect_equal(got_latency, 1 + ADDED, "reset control acknowledge latency");
            rise_cycle = -1;
            fall_cycle = -1;
            if (round == 1) begin
                fork
                    begin
                        while (!reset_request[1]) @(posedge clk);
                        rise_cycle = cycle;
                    end
                    begin
                        repeat (RESET_LEAD + 2) @(posedge clk);
                        // busy bits read through the fabric while the pulse runs
                        checked(1'b0, 16'hF000, 32'd0, 32'h2);
                    end
                join
            end else begin
                while (!rst_solver) @(posedge clk);
                rise_cycle = cycle;
                if (outstanding)
                    fail("solver reset before the acknowledge");
            end
            expect_equal(rise_cycle - ack_cycle, RESET_LEAD, "reset lead after the acknowledge");
            while (reset_request[round]) @(posedge clk);
            fall_cycle = cycle;
            expect_equal(fall_cycle - rise_cycle, PULSE_CYCLES, "reset pulse length");
            if (reset_request != 6'd0)
                fail("another domain reset requested");
        end
        while (rst_solver) @(posedge clk);
        checked(1'b0, 16'hF000, 32'd0, 32'd0);
        checked(1'b0, 16'h8009, 32'd0, 32'h600D0009);
        $display("reset control done");

        if (solver_unit.errors + engine_unit.errors + out0_unit.errors + out1_unit.errors +
            demod_unit.errors + capture_unit.errors != 0)
            fail("unit models saw errors");
        if (errors == 0)
            $display("PASS tb_reg_fabric (%0d checks)", checks);
        else
            $display("FAIL tb_reg_fabric (%0d errors in %0d checks)", errors, checks);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL tb_reg_fabric time-out");
        $finish;
    end

endmodule
