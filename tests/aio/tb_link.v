// Loopback testbench of an output link into the input link, with faults and a drifting card clock.
`timescale 1ns/1ps

module tb_link;

    // CLOCKS
    reg clk_solver = 0;
    always #6.6667 clk_solver = ~clk_solver;

    real eclk_half = 2.5;
    reg  eclk_tx = 0;
    reg  clock_run = 1;
    always #(eclk_half) eclk_tx = ~eclk_tx;

    wire sclk_tx;
    CLKDIVF tx_divider (.CLKI(eclk_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_tx));

    // RESETS
    reg rst_tx_in = 1, rst_solver_in = 1, rst_rx = 1, rst_observer_in = 1;
    wire rst_tx, rst_solver, rst_observer;
    reset_sync tx_reset (.clk(sclk_tx), .rst_in(rst_tx_in), .rst_out(rst_tx));
    reset_sync solver_reset (.clk(clk_solver), .rst_in(rst_solver_in), .rst_out(rst_solver));
    reset_sync observer_reset (.clk(clk_solver), .rst_in(rst_observer_in), .rst_out(rst_observer));

    // SAMPLE SOURCE
    // A refused word is offered again in the next cycle. A probe set starts
    // in the first solver cycle after a chosen reset ends, without a request,
    // and takes the place of the set of the next request.
    reg         deliver = 1;
    reg         fault = 0;
    wire        frame_request;
    reg         sample_we = 0;
    reg  [19:0] sample_data = 0;
    wire        sample_full;
    integer     set_id = 0;
    integer     write_left = 0;
    integer     write_delay = 0;
    wire [3:0]  channel_next = 16 - write_left;

    localparam PROBE_NONE = 0, PROBE_TX = 1, PROBE_SOLVER = 2;
    integer     probe_after = PROBE_NONE;
    integer     probe_id = 0;
    integer     probe_refused = 0;
    integer     probe_seen = 0;
    reg         skip_request = 0;
    wire        solver_release = solver_reset.stage == 2'b10;   // rst_solver falls at this edge
    wire        probe_now = probe_after == PROBE_TX && !rst_tx ||
                            probe_after == PROBE_SOLVER && solver_release;

    function [15:0] pattern(input integer id, input integer channel);
        pattern = id * 977 + channel * 4099 + 16'h8123;
    endfunction

    always @(posedge clk_solver) begin
        if (sample_we && sample_full && sample_data[19:16] == 4'd0 && set_id == probe_id)
            probe_refused = probe_refused + 1;
        if (rst_solver && !probe_now) begin
            sample_we  <= 1'b0;
            write_left <= 0;
        end else if (probe_now) begin
            probe_after = PROBE_NONE;
            skip_request <= 1'b1;
            probe_id    = set_id + 1;
            set_id      <= set_id + 1;
            sample_we   <= 1'b1;
            sample_data <= {4'd0, pattern(set_id + 1, 0)};
            write_left  <= 15;
            write_delay <= 0;
        end else if (!sample_we || !sample_full) begin
            sample_we <= 1'b0;
            if (frame_request && skip_request) begin
                skip_request <= 1'b0;
            end else if (frame_request && deliver) begin
                write_left  <= 16;
                write_delay <= 8;
                set_id      <= set_id + 1;
            end else if (write_delay > 0) begin
                write_delay <= write_delay - 1;
            end else if (write_left > 0) begin
                sample_we   <= 1'b1;
                sample_data <= {channel_next, pattern(set_id, 16 - write_left)};
                write_left  <= write_left - 1;
            end
        end
    end

    always @(posedge sclk_tx)
        if (dut_tx.fifo_read && dut_tx.fifo_data == {4'd0, pattern(probe_id, 0)})
            probe_seen = probe_seen + 1;

    // LINKS
    wire       aout_clk;
    wire [1:0] aout_d;

    link_tx dut_tx (
        .sclk_tx(sclk_tx), .eclk_tx(eclk_tx), .rst_tx(rst_tx),
        .clk_solver(clk_solver), .rst_solver(rst_solver),
        .sample_we(sample_we), .sample_data(sample_data), .sample_full(sample_full),
        .frame_request(frame_request), .fault_latched(fault),
        .aout_clk(aout_clk), .aout_d(aout_d)
    );

    // Board model: the clock is shifted a quarter period into the data eye,
    // the data can be skewed by whole bits, and either can be broken.
    real       data_skew = 0.0;
    reg        corrupt = 0;
    reg        data_stuck = 0;
    reg        ain_clk = 0;
    reg  [1:0] ain_d = 0;
    always @(aout_clk) ain_clk <= #1.25 aout_clk & clock_run;
    always @(aout_d or corrupt or data_stuck)
        ain_d <= #(data_skew) data_stuck ? 2'b00 : {aout_d[1], aout_d[0] ^ corrupt};

    wire        rx_empty;
    wire [19:0] rx_data;
    wire        rx_link_up;
    reg         reader_on = 1;
    wire        rx_read = !rx_empty && reader_on;

    link_rx dut_rx (
        .ain_clk(ain_clk), .ain_d(ain_d), .rst_rx(rst_rx),
        .clk_solver(clk_solver), .rst_solver(rst_observer),
        .sample_empty(rx_empty), .sample_data(rx_data), .sample_read(rx_read),
        .rx_link_up(rx_link_up)
    );

    // HEARTBEATS
    reg  [1:0] hb = 0;
    reg  [1:0] hb_run = 2'b11;
    wire [1:0] hb_ok;
    always #500 hb = hb ^ hb_run;
    link_heartbeat heartbeat (.clk(clk_solver), .rst(rst_solver), .hb_in(hb), .hb_ok(hb_ok));

    // RECEIVED SETS
    integer errors = 0;
    reg  signed [15:0] got [0:15];
    reg  signed [15:0] last_live [0:15];
    integer expect_channel = 0;
    integer sets_live = 0, sets_zero = 0, sets_other = 0;
    integer last_live_id = 0;
    integer frames_since_live = 0;
    integer probe_live = 0;
    time    t_live = 0;
    integer ramp_checking = 0;
    integer zero_after = -1;
    integer k, id_match, ramp_ok;
    reg signed [47:0] ramp_expect;

    always @(posedge clk_solver) begin
        if (rx_read) begin
            // A link reset can cut a set, after which a new one starts at 0.
            if (rx_data[19:16] != expect_channel[3:0] && rx_data[19:16] == 4'd0) begin
                $display("%t set cut after channel %0d", $time, expect_channel - 1);
                expect_channel = 0;
            end
            if (rx_data[19:16] != expect_channel[3:0]) begin
                $display("%t FAIL channel %0d after %0d", $time, rx_data[19:16], expect_channel);
                errors = errors + 1;
                expect_channel = 0;
            end else begin
                got[rx_data[19:16]] = rx_data[15:0];
                expect_channel = (expect_channel + 1) % 16;
                if (rx_data[19:16] == 4'd15) check_set;
            end
        end
    end

    task check_set;
        begin
            id_match = 0;
            for (k = last_live_id + 1; k < set_id + 2 && id_match == 0; k = k + 1)
                if (got[0] == $signed(pattern(k, 0)) && got[15] == $signed(pattern(k, 15)))
                    id_match = k;
            if (id_match != 0) begin
                for (k = 0; k < 16; k = k + 1)
                    if (got[k] != $signed(pattern(id_match, k))) begin
                        $display("%t FAIL set %0d channel %0d", $time, id_match, k);
                        errors = errors + 1;
                    end
                for (k = 0; k < 16; k = k + 1) last_live[k] = got[k];
                last_live_id = id_match;
                if (id_match == probe_id) probe_live = probe_live + 1;
                sets_live = sets_live + 1;
                frames_since_live = 0;
                t_live = $time;
            end else begin
                // Frames are counted by time, because a solver-domain reset
                // hides some of them from the reader.
                frames_since_live = ($time - t_live + 500) / 1000;
                ramp_ok = 1;
                for (k = 0; k < 16; k = k + 1) begin
                    ramp_expect = (last_live[k] * 3277 * (10 - (frames_since_live > 10 ? 10 : frames_since_live)) + 16384) >>> 15;
                    if (got[k] != ramp_expect[15:0]) ramp_ok = 0;
                end
                if (!ramp_ok) begin
                    $display("%t FAIL ramp frame %0d channel 0 got %0d", $time, frames_since_live, got[0]);
                    errors = errors + 1;
                end
                if (frames_since_live == 10) zero_after = 10;
                if (got[0] == 0 && got[7] == 0) sets_zero = sets_zero + 1;
                else sets_other = sets_other + 1;
            end
        end
    endtask

    // PORTS IN RESET
    // While the logic behind a port is in reset, and in the first cycle
    // after, the port refuses every transfer.
    reg     tx_side_was_reset = 0, rx_side_was_reset = 0;
    integer refusals_checked = 0;

    always @(posedge clk_solver) begin
        if ((rst_tx || rst_solver || tx_side_was_reset) && !sample_full) begin
            $display("%t FAIL sample port open while the output link is in reset", $time);
            errors = errors + 1;
        end
        if ((rst_tx || rst_solver) && frame_request) begin
            $display("%t FAIL frame request during a reset", $time);
            errors = errors + 1;
        end
        if ((dut_rx.rst_link || rst_observer || rx_side_was_reset) && !rx_empty) begin
            $display("%t FAIL input samples offered while the input link is in reset", $time);
            errors = errors + 1;
        end
        if (tx_side_was_reset && !rst_tx && !rst_solver) refusals_checked = refusals_checked + 1;
        if (rx_side_was_reset && !dut_rx.rst_link && !rst_observer) refusals_checked = refusals_checked + 1;
        tx_side_was_reset = rst_tx || rst_solver;
        rx_side_was_reset = dut_rx.rst_link || rst_observer;
    end

    // SCENARIO
    time t_mark;
    integer live_before;
    integer refusals_before;

    task expect_ramp(input [8*24-1:0] cause);
        begin
            zero_after = -1;
            #16000;
            if (zero_after != 10) begin
                $display("%t FAIL %0s: no zero frame 10 frames after the last live one", $time, cause);
                errors = errors + 1;
            end else
                $display("%t ramp on %0s: last live frame to zero frame is 10 frames", $time, cause);
        end
    endtask

    task expect_live(input [8*24-1:0] cause);
        begin
            live_before = sets_live;
            #8000;
            if (sets_live < live_before + 5) begin
                $display("%t FAIL %0s: link did not resume", $time, cause);
                errors = errors + 1;
            end
        end
    endtask

    // The set offered in the first cycle after a reset must be refused at
    // first and then cross exactly once. After an sclk_tx reset it must
    // also be sent, while after a solver reset the ramp discards it.
    task expect_probe(input [8*24-1:0] cause, input integer live);
        begin
            if (probe_refused == 0 || probe_seen != 1 || probe_live != live) begin
                $display("%t FAIL %0s: first-cycle set refused %0d times, crossed %0d times, sent %0d times",
                         $time, cause, probe_refused, probe_seen, probe_live);
                errors = errors + 1;
            end else
                $display("%t %0s: first-cycle set refused %0d times, then crossed", $time, cause, probe_refused);
            probe_refused = 0;
            probe_seen    = 0;
            probe_live    = 0;
        end
    endtask

    initial begin
        if ($test$plusargs("skew")) data_skew = 2.5;
        #200 rst_tx_in = 0; rst_solver_in = 0; rst_rx = 0; rst_observer_in = 0;

        // start-up and lock
        #20000;
        if (!rx_link_up || sets_live < 10) begin
            $display("%t FAIL no lock, %0d live sets", $time, sets_live);
            errors = errors + 1;
        end
        if (hb_ok != 2'b11) begin
            $display("%t FAIL heartbeats not seen", $time);
            errors = errors + 1;
        end

        // drifting card clock, +-300 ppm
        repeat (40) begin
            eclk_half = 2.5 * (1.0 + 0.0003 * ($random % 100) / 100.0);
            #1000;
        end
        eclk_half = 2.5;
        if (sets_other != 0 || !rx_link_up) begin
            $display("%t FAIL drift: %0d unexpected sets", $time, sets_other);
            errors = errors + 1;
        end

        // one CRC error costs one frame, the link stays up
        live_before = sets_live;
        @(posedge dut_tx.core.beat[5]);
        corrupt = 1; #100 corrupt = 0;
        #5000;
        if (!rx_link_up || sets_other != 0) begin
            $display("%t FAIL single CRC error dropped the link", $time);
            errors = errors + 1;
        end
        $display("%t CRC error: %0d live sets in 5 us", $time, sets_live - live_before);
        if (sets_live - live_before != 4) begin
            $display("%t FAIL CRC error: expected 4 live sets", $time);
            errors = errors + 1;
        end

        // four dropped frames declare loss, then retrain
        data_stuck = 1; t_mark = $time;
        wait (!rx_link_up);
        $display("%t loss declared %0d ns after the data stopped", $time, $time - t_mark);
        if ($time - t_mark > 3100) begin
            $display("%t FAIL loss later than 3 frame slots after the last good frame", $time);
            errors = errors + 1;
        end
        #2000 data_stuck = 0;
        t_mark = $time;
        wait (rx_link_up);
        $display("%t retrained %0d ns after the data came back", $time, $time - t_mark);
        expect_live("retrain after dropped frames");

        // receive clock stops
        clock_run = 0; t_mark = $time;
        wait (!rx_link_up);
        $display("%t clock stop seen after %0d ns", $time, $time - t_mark);
        if ($time - t_mark > 400) begin
            $display("%t FAIL clock stop seen late", $time);
            errors = errors + 1;
        end
        #5000 clock_run = 1;
        wait (rx_link_up);
        expect_live("retrain after clock stop");

        // ramp on each cause
        fault = 1;
        expect_ramp("fault_latched");
        fault = 0;
        expect_live("fault cleared");

        deliver = 0;
        expect_ramp("samples stopped");
        deliver = 1;
        expect_live("samples resumed");

        rst_solver_in = 1;
        expect_ramp("output-side solver reset");
        rst_solver_in = 0;
        expect_live("solver reset released");

        // resets of one domain alone in mid-traffic, between two received sets
        refusals_before = refusals_checked;
        wait (dut_tx.core.beat == 95);
        rst_tx_in = 1;
        for (k = 0; k < 16; k = k + 1) last_live[k] = 0;
        probe_after = PROBE_TX;
        #1500 rst_tx_in = 0;
        wait (rx_link_up);
        expect_live("sclk_tx reset");
        expect_probe("sclk_tx reset", 1);

        // Reset after the reader has the last set and before the next one is
        // staged, so the frame after the reset is the first of the ramp.
        // The input FIFO shows a set only once all 16 words are in, so the
        // reader may still be inside it at this beat.
        wait (dut_tx.core.beat == 85);
        wait (expect_channel == 0);
        if (dut_tx.core.set_ready || expect_channel != 0) begin
            $display("%t FAIL solver reset not placed between two sets", $time);
            errors = errors + 1;
        end
        rst_solver_in = 1; rst_observer_in = 1;
        probe_after = PROBE_SOLVER;
        #1500 rst_solver_in = 0; rst_observer_in = 0;
        expect_ramp("solver reset");
        wait (rx_link_up);
        expect_live("solver reset");
        expect_probe("solver reset", 0);

        // The reader stops before a set arrives, so the set is still in the
        // crossing when the sclk_rx reset comes and must be discarded.
        wait (dut_tx.core.beat == 20);
        reader_on = 0;
        wait (dut_tx.core.beat == 80);
        if (rx_empty) begin
            $display("%t FAIL no set waiting in the input crossing", $time);
            errors = errors + 1;
        end
        rst_rx = 1; reader_on = 1; t_mark = $time;
        #1000 rst_rx = 0;
        if (rx_link_up) begin
            $display("%t FAIL link still up after an sclk_rx reset", $time);
            errors = errors + 1;
        end
        wait (rx_link_up);
        $display("%t input link up %0d ns after the sclk_rx reset began", $time, $time - t_mark);
        expect_live("sclk_rx reset");
        if (refusals_checked - refusals_before < 3) begin
            $display("%t FAIL %0d first-cycle refusals checked", $time, refusals_checked - refusals_before);
            errors = errors + 1;
        end

        // heartbeat loss
        hb_run = 2'b01; t_mark = $time;
        wait (!hb_ok[1]);
        $display("%t heartbeat 1 lost, seen after %0d ns", $time, $time - t_mark);
        if ($time - t_mark > 3600 || hb_ok[0] != 1'b1) begin
            $display("%t FAIL heartbeat loss", $time);
            errors = errors + 1;
        end
        hb_run = 2'b11;

        if (sets_live < 100) begin
            $display("FAIL only %0d live sets", sets_live);
            errors = errors + 1;
        end
        $display("live sets %0d, zero sets %0d, ramp sets %0d", sets_live, sets_zero, sets_other);
        if (errors == 0) $display("RESULT PASS"); else $display("RESULT FAIL %0d", errors);
        $finish;
    end

    initial begin
        #600000;
        $display("RESULT FAIL time-out");
        $finish;
    end

endmodule
