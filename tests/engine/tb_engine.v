// Script-driven testbench of engine_array with expected values from engine_ref.
module tb_engine;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          step_tick = 1'b0;
    reg  [10:0]  step_cycle = 11'd0;
    reg          step_wait = 1'b0;
    reg  [31:0]  pole_zero = 32'd0;
    reg          vbus_valid = 1'b0;
    reg  [6:0]   vbus_node = 7'd0;
    reg  [35:0]  vbus_v0 = 36'd0;
    reg  [35:0]  vbus_v1 = 36'd0;
    reg          pinj_rd = 1'b0;
    reg  [6:0]   pinj_addr = 7'd0;
    wire [63:0]  pinj_data0, pinj_data1, pinj_data2, pinj_data3;
    wire         ibus_valid;
    wire [7:0]   ibus_index;
    wire [35:0]  ibus_data;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_addr = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         overrun;
    wire         at_end;

    engine_array dut (
        .clk(clk), .rst(rst),
        .step_tick(step_tick), .step_cycle(step_cycle), .step_wait(step_wait),
        .pole_zero(pole_zero),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node),
        .vbus_v0(vbus_v0), .vbus_v1(vbus_v1),
        .pinj_rd(pinj_rd), .pinj_addr(pinj_addr),
        .pinj_data0(pinj_data0), .pinj_data1(pinj_data1),
        .pinj_data2(pinj_data2), .pinj_data3(pinj_data3),
        .ibus_valid(ibus_valid), .ibus_index(ibus_index), .ibus_data(ibus_data),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata), .reg_ack(reg_ack),
        .overrun(overrun), .at_end(at_end));

    always #5 clk = ~clk;

    // STEP STROBES
    reg  [10:0] step_length = 11'd0;
    reg         stepping = 1'b0;
    reg         step_restart = 1'b0;

    always @(posedge clk) begin
        #1;
        if (step_restart) begin
            stepping     = 1'b1;
            step_restart = 1'b0;
            step_cycle   = 11'd0;
        end else if (stepping)
            step_cycle = step_cycle == step_length - 11'd1 ? 11'd0 : step_cycle + 11'd1;
        step_tick = stepping && step_cycle == 11'd0;
    end

    // MONITORS
    integer errors = 0;
    integer overruns = 0;
    integer checks = 0;
    reg  [43:0] expect_bus [0:65535];
    integer     expect_wr = 0;
    integer     expect_rd = 0;

    always @(posedge clk) begin
        if (overrun)
            overruns = overruns + 1;
        if (ibus_valid) begin
            checks = checks + 1;
            if (expect_rd >= expect_wr) begin
                $display("ERROR %0t: unexpected ibus word %h %h", $time, ibus_index, ibus_data);
                errors = errors + 1;
            end else if ({ibus_index, ibus_data} !== expect_bus[expect_rd]) begin
                $display("ERROR %0t: ibus %h %h, expected %h", $time, ibus_index, ibus_data,
                         expect_bus[expect_rd]);
                errors = errors + 1;
            end
            expect_rd = expect_rd + 1;
        end
    end

    // Every acknowledge is counted in the cycle it is seen, and each must be
    // taken by an access of the script.
    integer    acks = 0;
    integer    acks_taken = 0;
    reg [31:0] ack_rdata = 32'd0;

    always @(posedge clk) begin
        #1;
        if (reg_ack === 1'b1) begin
            acks      = acks + 1;
            ack_rdata = reg_rdata;
        end
    end

    always @(posedge clk)
        if (!rst && (^{ibus_valid, reg_ack, overrun, at_end} === 1'bx)) begin
            $display("ERROR %0t: unknown control output", $time);
            errors = errors + 1;
        end

    // SCRIPT
    integer fd, status, n, timeout;
    reg [8*8-1:0] cmd;
    reg [63:0] a1, a2, a3, a4, a5;
    reg [63:0] got [0:3];
    reg [256*8-1:0] script;

    task next_cycle;
        begin
            @(posedge clk);
            #2;
            vbus_valid = 1'b0;
            pinj_rd    = 1'b0;
            reg_req    = 1'b0;
        end
    endtask

    task fail;
        input [8*64-1:0] what;
        begin
            $display("ERROR %0t: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    task register;
        input         write;
        input [15:0]  addr;
        input [31:0]  data;
        begin
            reg_req   = 1'b1;
            reg_write = write;
            reg_addr  = addr;
            reg_wdata = data;
            next_cycle;
            timeout = 0;
            while (!reg_ack && timeout < 5000) begin
                next_cycle;
                timeout = timeout + 1;
            end
            if (!reg_ack)
                fail("register access timed out");
            else if (acks != acks_taken + 1)
                fail("acknowledge that no access of the script was waiting for");
            acks_taken = acks;
        end
    endtask

    // acknowledges seen in the next cycles, with the read data of the last
    task count_acks;
        input integer cycles;
        input integer expected;
        input         check_data;
        input [31:0]  data;
        begin
            repeat (cycles) next_cycle;
            checks = checks + 1;
            if (acks - acks_taken != expected) begin
                $display("ERROR %0t: %0d acknowledges, expected %0d",
                         $time, acks - acks_taken, expected);
                errors = errors + 1;
            end else if (check_data && ack_rdata !== data) begin
                $display("ERROR %0t: acknowledge with read data %h, expected %h",
                         $time, ack_rdata, data);
                errors = errors + 1;
            end
            acks_taken = acks;
        end
    endtask

    initial begin
        if (!$value$plusargs("script=%s", script)) begin
            $display("ERROR: no +script given");
            $finish_and_return(1);
        end
        fd = $fopen(script, "r");
        if (fd == 0) begin
            $display("ERROR: cannot open %0s", script);
            $finish_and_return(1);
        end

        // The array and each engine leave reset on the second edge after
        // their reset input falls, through their own copies of it.
        repeat (3) @(posedge clk);
        #2 rst = 1'b0;
        repeat (2) @(posedge clk);
        #2;

        while (1) begin
            status = $fscanf(fd, "%s", cmd);
            if (status != 1) begin
                fail("script ends without e");
                cmd = "e";
            end
            case (cmd)
                "w": begin
                    n = $fscanf(fd, "%h %h", a1, a2);
                    if (n != 2) fail("bad w line");
                    register(1'b1, a1[15:0], a2[31:0]);
                end
                "r": begin
                    n = $fscanf(fd, "%h %h", a1, a2);
                    if (n != 2) fail("bad r line");
                    register(1'b0, a1[15:0], 32'd0);
                    checks = checks + 1;
                    if (reg_rdata !== a2[31:0]) begin
                        $display("ERROR %0t: read %h gave %h, expected %h",
                                 $time, a1[15:0], reg_rdata, a2[31:0]);
                        errors = errors + 1;
                    end
                end
                "s": begin
                    // request strobe that does not wait for its acknowledge
                    n = $fscanf(fd, "%h %h %h", a1, a2, a3);
                    if (n != 3) fail("bad s line");
                    reg_req   = 1'b1;
                    reg_write = a1[0];
                    reg_addr  = a2[15:0];
                    reg_wdata = a3[31:0];
                    next_cycle;
                end
                "y": begin
                    n = $fscanf(fd, "%h %h", a1, a2);
                    if (n != 2) fail("bad y line");
                    count_acks(a1, a2, 1'b0, 32'd0);
                end
                "Y": begin
                    n = $fscanf(fd, "%h %h %h", a1, a2, a3);
                    if (n != 3) fail("bad Y line");
                    count_acks(a1, a2, 1'b1, a3[31:0]);
                end
                "L": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad L line");
                    step_length  = a1[10:0];
                    step_restart = 1'b1;
                    next_cycle;
                end
                "S": begin
                    // the scheduler stops and holds step_cycle at 0
                    stepping   = 1'b0;
                    step_cycle = 11'd0;
                    next_cycle;
                end
                "c": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad c line");
                    timeout = 0;
                    while (step_cycle != a1[10:0] && timeout < 4000) begin
                        next_cycle;
                        timeout = timeout + 1;
                    end
                    if (step_cycle != a1[10:0])
                        fail("step cycle never reached");
                end
                "t": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad t line");
                    repeat (a1) next_cycle;
                end
                "v": begin
                    n = $fscanf(fd, "%h %h %h", a1, a2, a3);
                    if (n != 3) fail("bad v line");
                    vbus_valid = 1'b1;
                    vbus_node  = a1[6:0];
                    vbus_v0    = a2[35:0];
                    vbus_v1    = a3[35:0];
                    next_cycle;
                end
                "p": begin
                    n = $fscanf(fd, "%h %h %h %h %h", a1, a2, a3, a4, a5);
                    if (n != 5) fail("bad p line");
                    pinj_rd   = 1'b1;
                    pinj_addr = a1[6:0];
                    next_cycle;
                    checks = checks + 1;
                    if ({pinj_data0, pinj_data1, pinj_data2, pinj_data3} !== {a2, a3, a4, a5}) begin
                        $display("ERROR %0t: pinj %h gave %h %h %h %h, expected %h %h %h %h",
                                 $time, a1[6:0], pinj_data0, pinj_data1, pinj_data2,
                                 pinj_data3, a2, a3, a4, a5);
                        errors = errors + 1;
                    end
                end
                "h": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad h line");
                    step_wait = a1[0];
                end
                "z": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad z line");
                    pole_zero = a1[31:0];
                end
                "a": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad a line");
                    checks = checks + 1;
                    if (at_end !== a1[0]) begin
                        $display("ERROR %0t: at_end %b in step cycle %0d, expected %0d",
                                 $time, at_end, step_cycle, a1[0]);
                        errors = errors + 1;
                    end
                end
                "i": begin
                    n = $fscanf(fd, "%h %h", a1, a2);
                    if (n != 2) fail("bad i line");
                    expect_bus[expect_wr] = {a1[7:0], a2[35:0]};
                    expect_wr = expect_wr + 1;
                end
                "q": begin
                    timeout = 0;
                    while (expect_rd < expect_wr && timeout < 4000) begin
                        next_cycle;
                        timeout = timeout + 1;
                    end
                    if (expect_rd != expect_wr)
                        fail("element-current words missing");
                end
                "k": begin
                    n = $fscanf(fd, "%h", a1);
                    if (n != 1) fail("bad k line");
                    checks = checks + 1;
                    if (overruns != a1) begin
                        $display("ERROR %0t: %0d overruns, expected %0d", $time, overruns, a1);
                        errors = errors + 1;
                    end
                end
                "x": begin
                    #1 rst = 1'b1;
                    repeat (3) @(posedge clk);
                    #2 rst = 1'b0;
                    vbus_valid = 1'b0;
                    pinj_rd    = 1'b0;
                    reg_req    = 1'b0;
                    repeat (2) @(posedge clk);
                    #2;
                end
                "e": begin
                    if (checks == 0)
                        fail("script checked nothing");
                    if (acks != acks_taken)
                        fail("acknowledge that no access of the script was waiting for");
                    $display("%0s: %0d checks, %0d errors", script, checks, errors);
                    if (errors != 0)
                        $finish_and_return(1);
                    $finish;
                end
                default: begin
                    $display("ERROR: unknown script line %0s", cmd);
                    $finish_and_return(1);
                end
            endcase
        end
    end

endmodule
