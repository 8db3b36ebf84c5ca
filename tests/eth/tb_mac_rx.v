// Random frames into the receive MAC against a FIFO whose full flag changes at random.
`timescale 1ns/1ps

module tb_mac_rx;

    localparam FRAMES = 5000;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #4 clk = ~clk;

    // DEVICE
    reg  [7:0]  rx_data = 8'd0;
    reg         rx_valid = 1'b0;
    wire        fifo_wr_en;
    wire [9:0]  fifo_wr_data;
    reg         fifo_wr_full = 1'b0;
    wire [15:0] bad_frames;

    eth_mac_rx dut (
        .clk(clk), .rst(rst), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(1'b0),
        .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_full(fifo_wr_full),
        .bad_frames(bad_frames));

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer      bit_index;
        begin
            crc_byte = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = (crc_byte[0] ^ data[bit_index]) ? (crc_byte >> 1) ^ 32'hEDB88320 : crc_byte >> 1;
        end
    endfunction

    // FULL FLAG
    // Changed between edges, in one of five patterns chosen per frame. In
    // the last one the frame driver raises it at one of the last bytes.
    integer pattern = 0;

    always @(negedge clk)
        case (pattern)
        0:       fifo_wr_full <= 1'b0;
        1:       fifo_wr_full <= ($random & 7) == 0;
        2:       fifo_wr_full <= (($random & 63) == 0) ? !fifo_wr_full : fifo_wr_full;
        3:       fifo_wr_full <= $random;
        default: ;
        endcase

    // WHAT THE FIFO TAKES
    // A data byte is refused when it is offered at an edge with the full flag
    // high. The end marker that the FIFO then takes must not call the frame
    // good. A refused end marker is offered again.
    integer failures = 0, good_ends = 0, bad_ends = 0, spoiled = 0, last_refused = 0;
    reg     refused_seen = 1'b0;

    always @(posedge clk)
        if (!rst) begin
            if (fifo_wr_en && fifo_wr_full && !fifo_wr_data[9]) begin
                refused_seen <= 1'b1;
                if (!rx_valid)
                    last_refused = last_refused + 1;
            end
            if (fifo_wr_en && !fifo_wr_full && fifo_wr_data[9]) begin
                if (fifo_wr_data[8] && refused_seen) begin
                    failures = failures + 1;
                    $display("FAIL %0t frame with a refused byte passed as good", $time);
                end
                if (fifo_wr_data[8])
                    good_ends = good_ends + 1;
                else
                    bad_ends = bad_ends + 1;
                if (refused_seen)
                    spoiled = spoiled + 1;
                refused_seen <= 1'b0;
            end
        end

    // FRAMES
    // 64 to 79 bytes with a correct FCS, from preamble to gap.
    reg  [7:0]  frame [0:79];
    reg  [31:0] crc;
    integer     frame_index, length, byte_index, gap, full_from;

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;

        for (frame_index = 0; frame_index < FRAMES; frame_index = frame_index + 1) begin
            pattern   = frame_index % 5;
            length    = 64 + ($random & 15);
            full_from = length - ($random & 3);
            crc     = 32'hFFFFFFFF;
            for (byte_index = 0; byte_index < length - 4; byte_index = byte_index + 1) begin
                frame[byte_index] = $random;
                crc = crc_byte(crc, frame[byte_index]);
            end
            {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]} = ~crc;

            @(negedge clk);
            rx_valid = 1'b1;
            rx_data  = 8'h55;
            repeat (7) @(negedge clk);
            rx_data = 8'hD5;
            for (byte_index = 0; byte_index <= length; byte_index = byte_index + 1) begin
                @(negedge clk);
                if (byte_index < length)
                    rx_data = frame[byte_index];
                else begin
                    rx_valid = 1'b0;
                    rx_data  = 8'd0;
                end
                if (pattern == 4 && byte_index == full_from)
                    fifo_wr_full = 1'b1;
            end
            repeat (3) @(negedge clk);
            if (pattern == 4)
                fifo_wr_full = 1'b0;
            gap = 9 + ($random & 7);
            repeat (gap) @(negedge clk);
        end

        pattern = 0;
        repeat (50) @(negedge clk);

        // Every pattern must have produced good frames, spoiled frames and
        // refused last bytes, or the run shows nothing.
        if (good_ends == 0 || spoiled == 0 || last_refused == 0) begin
            failures = failures + 1;
            $display("FAIL the random full flag did not cover good frames, spoiled frames and refused last bytes");
        end
        if (bad_frames != bad_ends[15:0]) begin
            failures = failures + 1;
            $display("FAIL %0d bad frames counted for %0d bad end markers", bad_frames, bad_ends);
        end
        $display("%0d frames, %0d good, %0d bad, %0d not started, %0d with a refused byte, %0d with the last byte refused",
                 FRAMES, good_ends, bad_ends, FRAMES - good_ends - bad_ends, spoiled, last_refused);
        if (failures == 0)
            $display("PASS tb_mac_rx");
        else
            $display("FAIL tb_mac_rx with %0d failures", failures);
        $finish;
    end

endmodule
