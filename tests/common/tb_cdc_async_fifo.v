// Testbench for cdc_async_fifo on drifting clocks with one-sided resets in mid-traffic.
`timescale 1ns/1ps
module tb_cdc_async_fifo #(
    parameter FRAME_LOG2 = 0
);

    localparam FRAME      = 1 << FRAME_LOG2;
    localparam WIDTH      = 32;
    localparam DEPTH_LOG2 = 3;
    localparam RESETS     = 12;

    // CLOCKS
    // Each period wanders by a few percent so the phase between the two
    // clocks sweeps through every alignment.
    real wr_period = 10.0;
    real rd_period = 13.7;
    real wr_drift  = 0.0;
    real rd_drift  = 0.0;
    reg  wr_clk = 1'b0;
    reg  rd_clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_a=%f", wr_period)) wr_period = 10.0;
        if (!$value$plusargs("period_b=%f", rd_period)) rd_period = 13.7;
    end

    always begin
        wr_drift = 0.04 * wr_period * $sin($realtime / 9100.0);
        #((wr_period + wr_drift) / 2.0) wr_clk = ~wr_clk;
    end

    always begin
        rd_drift = 0.05 * rd_period * $cos($realtime / 7300.0);
        #((rd_period + rd_drift) / 2.0) rd_clk = ~rd_clk;
    end

    // DEVICE UNDER TEST
    reg              wr_rst = 1'b1;
    reg              rd_rst = 1'b1;
    reg              wr_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
    wire             wr_full;
    reg              rd_en = 1'b0;
    wire [WIDTH-1:0] rd_data;
    wire             rd_empty;

    cdc_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .FRAME_LOG2(FRAME_LOG2)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data), .wr_full(wr_full),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty)
    );

    // SCOREBOARD
    // A word carries the reset epoch in which it was written and its number
    // within that epoch. Words of an epoch cut by a reset may be dropped,
    // but only from the tail.
    integer epoch = 0;
    integer errors = 0;
    integer written [0:RESETS+1];
    integer read_count [0:RESETS+1];
    integer wr_seq = 0;
    integer wr_epoch = 0;
    integer last_epoch = -1;
    integer last_seq = -1;
    integer total_read = 0;
    integer full_refusals = 0;
    reg     writing = 1'b1;
    reg     reading_first = 1'b0;   // read in every cycle until a word arrives
    integer wr_rate = 60;
    integer rd_rate = 60;
    integer k;

    initial
        for (k = 0; k <= RESETS + 1; k = k + 1) begin
            written[k] = 0;
            read_count[k] = 0;
        end

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $realtime, what);
        end
    endtask

    // WRITER
    // Writes are tried during resets as well, to show that they are refused.
    always @(posedge wr_clk) begin
        if (wr_en && !wr_full) begin
            if (wr_rst || rd_rst)
                fail("write accepted during reset");
            written[wr_epoch] = written[wr_epoch] + 1;
            wr_seq = wr_seq + 1;
        end
        if (wr_en && wr_full && !wr_rst && !rd_rst)
            full_refusals = full_refusals + 1;
        #0.1;
        if (wr_epoch != epoch) begin
            wr_epoch = epoch;
            wr_seq = 0;
        end
        wr_en = writing && (($random & 127) < wr_rate);
        wr_data = {wr_epoch[7:0], wr_seq[23:0]};
    end

    // READER
    always @(posedge rd_clk) begin
        if (rd_en && !rd_empty) begin
            if (wr_rst || rd_rst)
                fail("read accepted during reset");
            if (rd_data[31:24] != epoch[7:0])
                fail("stale word from an earlier epoch");
            else if (rd_data[31:24] == last_epoch[7:0] && rd_data[23:0] != last_seq + 1)
                fail("word lost or duplicated within an epoch");
            else if (rd_data[31:24] != last_epoch[7:0] && rd_data[23:0] != 0)
                fail("first words of an epoch lost");
            else if (written[epoch] < (rd_data[23:0] / FRAME + 1) * FRAME)
                fail("word read before its whole frame was written");
            last_epoch = rd_data[31:24];
            last_seq = rd_data[23:0];
            read_count[epoch] = read_count[epoch] + 1;
            total_read = total_read + 1;
        end
        #0.1;
        rd_en = reading_first || (($random & 127) < rd_rate);
    end

    // RESET CHECKS
    // Both sides must enter reset together. The side that was reset stays
    // closed for two of its own edges after its reset falls and is open on
    // the third. The other side sees that reset through the cell's copy,
    // which falls on the second edge of the reset side's clock, and opens on
    // its own third edge after that. Each side makes its first access in its
    // first open cycle.
    always @(posedge wr_rst or posedge rd_rst) begin
        epoch = epoch + 1;
        #0.01;
        if (!wr_full || !rd_empty)
            fail("a side did not enter reset with the other");
    end

    task check_release;
        begin
            @(posedge wr_clk);
            if (!wr_full) fail("write side open on the first edge after reset");
            @(posedge wr_clk);
            #0.2;
            if (wr_full) fail("write side still closed after two edges");
            // First-cycle access: this write must be stored and delivered.
            wr_en = 1'b1;
            wr_data = {wr_epoch[7:0], wr_seq[23:0]};
        end
    endtask

    task check_read_release;
        begin
            @(posedge rd_clk);
            if (!rd_empty) fail("read side open on the first edge after reset");
            @(posedge rd_clk);
            #0.2;
            if (!rd_empty) fail("stale word visible in the first cycle after reset");
            // First-cycle access on an empty FIFO is ignored.
            rd_en = 1'b1;
        end
    endtask

    // An edge of the other clock in the same time step as the copy's fall
    // still sees the copy high, so only later edges count.
    real copy_fall;

    task check_write_after_read_reset;
        integer edges;
        begin
            @(posedge rd_clk);
            @(posedge rd_clk);
            copy_fall = $realtime;
            edges = 0;
            while (edges < 2) begin
                @(posedge wr_clk);
                if ($realtime > copy_fall)
                    edges = edges + 1;
                #0.2;
                if (edges < 2 && !wr_full)
                    fail("write side open before the copy's fall and two write edges");
            end
            if (wr_full) fail("write side still closed two edges after the copy's fall");
            // First-cycle access of the other side: stored and delivered.
            wr_en = 1'b1;
            wr_data = {wr_epoch[7:0], wr_seq[23:0]};
        end
    endtask

    // The read side shows no word until the write side has written one in
    // its first open cycle, so its release is judged by what it reads. It
    // asks for a word in every cycle from the copy's fall until the first
    // word arrives, and that word must be the first of the new epoch.
    task read_after_write_reset;
        begin
            @(posedge wr_clk);
            @(posedge wr_clk);
            reading_first = 1'b1;
            @(posedge rd_clk);
            while (rd_empty) @(posedge rd_clk);
            reading_first = 1'b0;
        end
    endtask

    task pulse_wr_reset(input integer cycles);
        begin
            @(posedge wr_clk); #0.3 wr_rst = 1'b1;
            repeat (cycles) @(posedge wr_clk);
            #0.3 wr_rst = 1'b0;
            fork check_release; check_read_release; read_after_write_reset; join
        end
    endtask

    task pulse_rd_reset(input integer cycles);
        begin
            @(posedge rd_clk); #0.3 rd_rst = 1'b1;
            repeat (cycles) @(posedge rd_clk);
            #0.3 rd_rst = 1'b0;
            fork check_write_after_read_reset; check_read_release; join
        end
    endtask

    // SEQUENCE
    integer round;

    initial begin
        repeat (5) @(posedge wr_clk);
        #0.3 wr_rst = 1'b0;
        rd_rst = 1'b0;
        fork check_write_after_read_reset; check_read_release; join
        for (round = 0; round < RESETS; round = round + 1) begin
            wr_rate = (round % 3 == 0) ? 120 : 50;
            rd_rate = (round % 3 == 1) ? 120 : 40;
            repeat (200 + ($random & 255)) @(posedge wr_clk);
            if (round % 2 == 0)
                pulse_wr_reset(1 + round % 4);
            else
                pulse_rd_reset(1 + round % 4);
        end
        repeat (300) @(posedge wr_clk);
        writing = 1'b0;
        rd_rate = 128;
        repeat (200) @(posedge rd_clk);
        if (read_count[epoch] != written[epoch] / FRAME * FRAME)
            fail("whole frames of the final epoch not all delivered");
        if (total_read < 1000 || full_refusals == 0)
            fail("too little traffic, or the FIFO never filled");
        for (k = 0; k <= epoch; k = k + 1)
            $display("epoch %0d written %0d read %0d", k, written[k], read_count[k]);
        if (errors == 0)
            $display("PASS tb_cdc_async_fifo (%0d words read)", total_read);
        else
            $display("FAIL tb_cdc_async_fifo (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_cdc_async_fifo time-out");
        $finish;
    end

endmodule
