// Testbench for cdc_handshake on drifting clocks with one-sided resets in mid-traffic.
`timescale 1ns/1ps
module tb_cdc_handshake;

    localparam WIDTH  = 32;
    localparam RESETS = 16;

    // CLOCKS
    real src_period = 10.0;
    real dst_period = 13.7;
    real src_drift  = 0.0;
    real dst_drift  = 0.0;
    reg  src_clk = 1'b0;
    reg  dst_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_a=%f", src_period)) src_period = 10.0;
        if (!$value$plusargs("period_b=%f", dst_period)) dst_period = 13.7;
    end

    always begin
        src_drift = 0.04 * src_period * $sin($realtime / 8300.0);
        #((src_period + src_drift) / 2.0) src_clk = ~src_clk;
    end

    always begin
        dst_drift = 0.05 * dst_period * $cos($realtime / 6100.0);
        #((dst_period + dst_drift) / 2.0) dst_clk = ~dst_clk;
    end

    // DEVICE UNDER TEST
    reg              src_rst = 1'b1;
    reg              dst_rst = 1'b1;
    reg              src_valid = 1'b0;
    reg  [WIDTH-1:0] src_data = {WIDTH{1'b0}};
    wire             src_busy;
    wire             dst_valid;
    wire [WIDTH-1:0] dst_data;

    cdc_handshake #(.WIDTH(WIDTH)) dut (
        .src_clk(src_clk), .src_rst(src_rst), .src_valid(src_valid), .src_data(src_data),
        .src_busy(src_busy),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_valid(dst_valid), .dst_data(dst_data)
    );

    // SCOREBOARD
    // Same epoch and sequence rule as the FIFO bench. At most the one word in
    // flight when a reset hits may be dropped.
    integer epoch = 0;
    integer errors = 0;
    integer sent [0:RESETS+1];
    integer received [0:RESETS+1];
    integer src_seq = 0;
    integer src_epoch = 0;
    integer last_epoch = -1;
    integer last_seq = -1;
    integer total = 0;
    integer busy_refusals = 0;
    reg     sending = 1'b1;
    integer rate = 80;
    integer k;

    initial
        for (k = 0; k <= RESETS + 1; k = k + 1) begin
            sent[k] = 0;
            received[k] = 0;
        end

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $realtime, what);
        end
    endtask

    // SOURCE
    always @(posedge src_clk) begin
        if (src_valid && !src_busy) begin
            if (src_rst || dst_rst)
                fail("word accepted during reset");
            sent[src_epoch] = sent[src_epoch] + 1;
            src_seq = src_seq + 1;
        end
        if (src_valid && src_busy && !src_rst && !dst_rst)
            busy_refusals = busy_refusals + 1;
        #0.1;
        if (src_epoch != epoch) begin
            src_epoch = epoch;
            src_seq = 0;
        end
        src_valid = sending && (($random & 127) < rate);
        src_data = {src_epoch[7:0], src_seq[23:0]};
    end

    // DESTINATION
    always @(posedge dst_clk) begin
        if (dst_valid) begin
            if (src_rst || dst_rst)
                fail("word delivered during reset");
            if (dst_data[31:24] != epoch[7:0])
                fail("stale word from an earlier epoch");
            else if (dst_data[31:24] == last_epoch[7:0] && dst_data[23:0] != last_seq + 1)
                fail("word lost or duplicated within an epoch");
            else if (dst_data[31:24] != last_epoch[7:0] && dst_data[23:0] != 0)
                fail("first word of an epoch lost");
            last_epoch = dst_data[31:24];
            last_seq = dst_data[23:0];
            received[epoch] = received[epoch] + 1;
            total = total + 1;
        end
    end

    // RESET CHECKS
    always @(posedge src_rst or posedge dst_rst) begin
        epoch = epoch + 1;
        #0.01;
        if (!src_busy)
            fail("source open while a side is in reset");
    end

    always @(posedge dst_clk)
        if (dst_valid && (src_rst || dst_rst))
            fail("destination valid while a side is in reset");

    // After a destination reset alone the source sees it through the cell's
    // copy, which falls on the second destination edge, and opens on its own
    // third edge after that. A source edge in the same time step as the
    // copy's fall still sees the copy high, so only later edges count.
    real copy_fall;

    task check_release_after_destination;
        integer edges;
        begin
            @(posedge dst_clk);
            @(posedge dst_clk);
            copy_fall = $realtime;
            edges = 0;
            while (edges < 2) begin
                @(posedge src_clk);
                if ($realtime > copy_fall)
                    edges = edges + 1;
                #0.2;
                if (edges < 2 && !src_busy)
                    fail("source open before the copy's fall and two source edges");
            end
            if (src_busy) fail("source still busy two edges after the copy's fall");
            // First-cycle access of the other side: this word must be delivered.
            src_valid = 1'b1;
            src_data = {src_epoch[7:0], src_seq[23:0]};
        end
    endtask

    task check_release;
        begin
            @(posedge src_clk);
            if (!src_busy) fail("source open on the first edge after reset");
            @(posedge src_clk);
            #0.2;
            if (src_busy) fail("source still busy after two edges");
            // First-cycle access: this word must be delivered.
            src_valid = 1'b1;
            src_data = {src_epoch[7:0], src_seq[23:0]};
        end
    endtask

    task pulse_src_reset(input integer cycles);
        begin
            @(posedge src_clk); #0.3 src_rst = 1'b1;
            repeat (cycles) @(posedge src_clk);
            #0.3 src_rst = 1'b0;
            check_release;
        end
    endtask

    task pulse_dst_reset(input integer cycles);
        begin
            @(posedge dst_clk); #0.3 dst_rst = 1'b1;
            repeat (cycles) @(posedge dst_clk);
            #0.3 dst_rst = 1'b0;
            check_release_after_destination;
        end
    endtask

    // SEQUENCE
    // Resets are placed at random points of the handshake, so some cut a
    // word in flight and some fall between words.
    integer round;

    initial begin
        repeat (5) @(posedge src_clk);
        #0.3 src_rst = 1'b0;
        dst_rst = 1'b0;
        check_release_after_destination;
        for (round = 0; round < RESETS; round = round + 1) begin
            rate = (round % 3 == 0) ? 128 : 30;
            repeat (150 + ($random & 127)) @(posedge src_clk);
            #(($random & 15) * 0.7);
            if (round % 2 == 0)
                pulse_src_reset(1 + round % 3);
            else
                pulse_dst_reset(1 + round % 3);
        end
        repeat (300) @(posedge src_clk);
        sending = 1'b0;
        repeat (50) @(posedge dst_clk);
        if (received[epoch] != sent[epoch])
            fail("words of the final epoch not all delivered");
        if (total < 300 || busy_refusals == 0)
            fail("too little traffic");
        for (k = 0; k <= epoch; k = k + 1)
            $display("epoch %0d sent %0d received %0d", k, sent[k], received[k]);
        if (errors == 0)
            $display("PASS tb_cdc_handshake (%0d words received)", total);
        else
            $display("FAIL tb_cdc_handshake (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_cdc_handshake time-out");
        $finish;
    end

endmodule
