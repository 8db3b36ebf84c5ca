// Lane with accumulator RAMs run beside the flip-flop ring lane, every output compared every cycle.
`timescale 1ns / 1ps
module tb_solver_lane_ram;

    parameter CYCLES = 200000;
    parameter SEED   = 1;
    localparam LANE  = 5;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // STIMULUS
    reg         rst = 1'b1;
    reg         bank_flip = 1'b0;
    reg         inj_valid = 1'b0;
    reg  [7:0]  inj_col = 8'd0;
    reg  [69:0] inj_data = 70'd0;
    reg         inj_first = 1'b0;
    reg         inj_drain = 1'b0;
    reg         coef_we = 1'b0;
    reg  [3:0]  coef_lane = 4'd0;
    reg  [10:0] coef_addr = 11'd0;
    reg  [35:0] coef_data = 36'd0;
    reg         result_we = 1'b0;
    reg  [3:0]  result_row = 4'd0;
    reg  [63:0] result_data = 64'd0;
    reg  [3:0]  rd_lane = 4'd0;
    reg  [2:0]  rd_pair = 3'd0;

    // LANES
    // Index 0 is the early lane and index 1 the late lane of a group.
    wire         ram_valid [0:1], ring_valid [0:1];
    wire [3:0]   ram_row [0:1], ring_row [0:1];
    wire [63:0]  ram_re [0:1], ring_re [0:1];
    wire [63:0]  ram_im [0:1], ring_im [0:1];
    wire [127:0] ram_rd [0:1], ring_rd [0:1];

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : pair
            solver_lane #(.LANE(LANE), .LATE(g)) ram (
                .clk(clk), .rst(rst), .bank_flip(bank_flip),
                .inj_valid(inj_valid), .inj_col(inj_col), .inj_data(inj_data),
                .inj_first(inj_first), .inj_drain(inj_drain),
                .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr),
                .coef_data(coef_data),
                .drain_valid(ram_valid[g]), .drain_row(ram_row[g]),
                .drain_re(ram_re[g]), .drain_im(ram_im[g]),
                .result_we(result_we), .result_row(result_row), .result_data(result_data),
                .rd_lane(rd_lane), .rd_pair(rd_pair), .rd_data(ram_rd[g])
            );
            solver_lane_ring #(.LANE(LANE), .LATE(g)) ring (
                .clk(clk), .rst(rst), .bank_flip(bank_flip),
                .inj_valid(inj_valid), .inj_col(inj_col), .inj_data(inj_data),
                .inj_first(inj_first), .inj_drain(inj_drain),
                .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr),
                .coef_data(coef_data),
                .drain_valid(ring_valid[g]), .drain_row(ring_row[g]),
                .drain_re(ring_re[g]), .drain_im(ring_im[g]),
                .result_we(result_we), .result_row(result_row), .result_data(result_data),
                .rd_lane(rd_lane), .rd_pair(rd_pair), .rd_data(ring_rd[g])
            );
        end
    endgenerate

    // RANDOM VALUES
    // Half of the values sit at the ends of their range, so that the
    // lower halves carry often and the upper halves change sign.
    integer seed;

    function [17:0] coef_value;
        input [1:0] kind;
        input [31:0] draw;
        case (kind)
            2'd0:    coef_value = 18'h1FFFF;
            2'd1:    coef_value = 18'h20000;
            default: coef_value = draw[17:0];
        endcase
    endfunction

    function [34:0] x_value;
        input [1:0] kind;
        input [63:0] draw;
        case (kind)
            2'd0:    x_value = 35'h3FFFFFFFF;
            2'd1:    x_value = 35'h400000000;
            default: x_value = draw[34:0];
        endcase
    endfunction

    // COMPARISON
    integer cycle = 0;
    integer errors = 0;
    integer compared = 0;
    integer drains [0:1];
    integer carries = 0;
    integer clears = 0;
    integer resets = 0;
    integer misaligned = 0;
    integer k;

    initial begin
        drains[0] = 0;
        drains[1] = 0;
    end

    always @(negedge clk) begin
        cycle = cycle + 1;
        begin
            for (k = 0; k < 2; k = k + 1) begin
                compared = compared + 1;
                if ({ram_valid[k], ram_row[k], ram_re[k], ram_im[k], ram_rd[k]} !==
                    {ring_valid[k], ring_row[k], ring_re[k], ring_im[k], ring_rd[k]}) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("FAIL cycle %0d lane %0d: valid %b/%b row %0d/%0d re %h/%h im %h/%h rd %0s",
                                 cycle, k, ram_valid[k], ring_valid[k], ram_row[k], ring_row[k],
                                 ram_re[k], ring_re[k], ram_im[k], ring_im[k],
                                 ram_rd[k] === ring_rd[k] ? "equal" : "differs");
                end
                if (ring_valid[k] && ^{ring_re[k], ring_im[k]} !== 1'bx)
                    drains[k] = drains[k] + 1;
            end
            if (pair[0].ring.carry === 1'b1)
                carries = carries + 1;
            if (pair[0].ring.clear_lo === 1'b1)
                clears = clears + 1;
        end
    end

    // SEQUENCE
    integer n, gap, columns, remaining;
    reg [63:0] draw;

    task fill_bank;
        integer address;
        begin
            for (address = 0; address < 1536; address = address + 1) begin
                @(negedge clk);
                coef_we   = 1'b1;
                coef_lane = LANE;
                coef_addr = address;
                coef_data = {coef_value($random(seed), $random(seed)),
                             coef_value($random(seed), $random(seed))};
            end
            @(negedge clk);
            coef_we   = 1'b0;
            bank_flip = 1'b1;
            @(negedge clk);
            bank_flip = 1'b0;
        end
    endtask

    initial begin
        seed = SEED;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        fill_bank;
        fill_bank;

        // Passes of one to thirteen columns, mostly ten cycles apart. A pass
        // usually starts with a clear and ends with a drain, and the gaps
        // between passes are sometimes not a multiple of ten.
        gap = 0;
        remaining = 0;
        for (n = 0; n < CYCLES; n = n + 1) begin
            @(negedge clk);
            inj_valid = 1'b0;
            inj_first = 1'b0;
            inj_drain = 1'b0;
            bank_flip = 1'b0;

            if (rst) begin
                if ($random(seed) % 4 == 0)
                    rst = 1'b0;
            end else if ($random(seed) % 5000 == 0) begin
                rst = 1'b1;
                resets = resets + 1;
                remaining = 0;
                gap = 0;
            end

            if (gap > 0) begin
                gap = gap - 1;
            end else if (!rst) begin
                if (remaining == 0) begin
                    columns   = 1 + {$random(seed)} % 13;
                    remaining = columns;
                    inj_first = {$random(seed)} % 10 < 8;
                end
                draw      = {$random(seed), $random(seed)};
                inj_valid = 1'b1;
                inj_col   = {$random(seed)} % 128;
                inj_data  = {x_value($random(seed), {$random(seed), $random(seed)}),
                             x_value($random(seed), {$random(seed), $random(seed)})};
                remaining = remaining - 1;
                inj_drain = (remaining == 0) ? ({$random(seed)} % 10 < 8) : (draw[9:0] < 20);
                inj_first = inj_first || draw[19:10] < 20;
                if (remaining > 0)
                    gap = (draw[29:20] < 30) ? {$random(seed)} % 12 : 9;
                else if (draw[39:30] < 300)
                    gap = 9 + {$random(seed)} % 40;
                else
                    gap = 9 + 10 * ({$random(seed)} % 4);
                if ((gap + 1) % 10 != 0)
                    misaligned = misaligned + 1;
            end

            coef_we     = {$random(seed)} % 5 == 0;
            coef_lane   = ($random(seed) % 2 == 0) ? LANE : {$random(seed)} % 16;
            coef_addr   = {$random(seed)} % 1536;
            coef_data   = {coef_value($random(seed), $random(seed)),
                           coef_value($random(seed), $random(seed))};
            bank_flip   = {$random(seed)} % 1000 == 0;
            result_we   = {$random(seed)} % 3 == 0;
            result_row  = {$random(seed)} % 10;
            result_data = {$random(seed), $random(seed)};
            rd_lane     = ($random(seed) % 2 == 0) ? LANE : {$random(seed)} % 16;
            rd_pair     = {$random(seed)} % 5;
        end
        repeat (40) @(negedge clk);

        $display("compared %0d lane cycles, %0d and %0d defined drain cycles, %0d carries, %0d clears, %0d resets, %0d misaligned gaps",
                 compared, drains[0], drains[1], carries, clears, resets, misaligned);
        if (drains[0] < 1000 || drains[1] < 1000 || carries < 1000 || clears < 1000 ||
            resets < 3 || misaligned < 100)
            $display("FAIL coverage below its floor");
        if (errors != 0)
            $display("FAIL %0d mismatching lane cycles", errors);
        else
            $display("PASS lane with accumulator RAMs equals the ring lane");
        $finish;
    end

endmodule
