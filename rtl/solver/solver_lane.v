// One complex network-solve lane owning ten matrix rows.
module solver_lane #(
    parameter LANE = 0,
    parameter LATE = 0
) (
    input             clk,
    input             rst,

    input             bank_flip,

    input             inj_valid,
    input      [7:0]  inj_col,
    input      [69:0] inj_data,     // re [69:35], im [34:0]
    input             inj_first,
    input             inj_drain,

    input             coef_we,
    input      [3:0]  coef_lane,
    input      [10:0] coef_addr,
    input      [35:0] coef_data,

    output            drain_valid,
    output     [3:0]  drain_row,
    output     [63:0] drain_re,
    output     [63:0] drain_im,

    input             result_we,
    input      [3:0]  result_row,
    input      [63:0] result_data,  // re [63:32], im [31:0]

    input      [3:0]  rd_lane,
    input      [2:0]  rd_pair,
    output reg [127:0] rd_data
);

    localparam BANK_SIZE = 1536;

    // BANK TAG
    reg bank;
    always @(posedge clk) begin
        if (rst)
            bank <= 1'b0;
        else if (bank_flip)
            bank <= ~bank;
    end

    // COEFFICIENT WRITE
    reg        write_en;
    reg [11:0] write_addr;
    reg [35:0] write_data;
    always @(posedge clk) begin
        write_en   <= !rst && coef_we && coef_lane == LANE;
        write_addr <= {1'b0, coef_addr} + (bank ? 12'd0 : BANK_SIZE[11:0]);
        write_data <= coef_data;
    end

    // COLUMN CAPTURE
    reg        active;
    reg [3:0]  row;
    reg [11:0] col_base;
    reg [69:0] x_hold;
    reg        col_first;
    reg        col_drain;
    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            row    <= 4'd0;
        end else if (inj_valid) begin
            active <= 1'b1;
            row    <= 4'd0;
        end else if (active) begin
            active <= row != 4'd9;
            row    <= row + 4'd1;
        end
        if (inj_valid) begin
            col_base  <= {1'b0, inj_col, 3'b000} + {3'b000, inj_col, 1'b0} +
                         (bank ? BANK_SIZE[11:0] : 12'd0);
            x_hold    <= inj_data;
            col_first <= inj_first;
            col_drain <= inj_drain;
        end
    end

    // COEFFICIENT READ
    // The read takes two cycles from the address register, through the EBR
    // output register, because the unregistered EBR output takes about 5 ns.
    reg  [11:0] read_addr;
    wire [35:0] read_q;
    always @(posedge clk)
        read_addr <= col_base + {8'd0, row};

`ifdef SYNTHESIS
    // Six DP16KD in 1,024 x 18 mode, three deep and two wide. The block
    // select follows the data through both read stages.
    reg  [1:0]  read_block_1, read_block_2;
    wire [17:0] block_q [0:5];
    always @(posedge clk) begin
        read_block_1 <= read_addr[11:10];
        read_block_2 <= read_block_1;
    end
    assign read_q = (read_block_2 == 2'd0) ? {block_q[1], block_q[0]} :
                    (read_block_2 == 2'd1) ? {block_q[3], block_q[2]} :
                                             {block_q[5], block_q[4]};

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : ebr
            wire        block_we = write_en && write_addr[11:10] == b / 2;
            wire [13:0] address_a = {write_addr[9:0], 4'b0011};
            wire [13:0] address_b = {read_addr[9:0], 4'b0000};
            wire [17:0] data_a = write_data[18*(b%2) +: 18];
            wire [17:0] data_b;
            assign block_q[b] = data_b;
            DP16KD #(
                .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
                .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
                .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) ram (
                .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(block_we), .RSTA(1'b0),
                .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
                .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]),
                .ADA10(address_a[10]), .ADA9(address_a[9]), .ADA8(address_a[8]),
                .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
                .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
                .ADA1(address_a[1]), .ADA0(address_a[0]),
                .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
                .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
                .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
                .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]),
                .DIA1(data_a[1]), .DIA0(data_a[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(),
                .DOA10(), .DOA9(), .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(),
                .DOA2(), .DOA1(), .DOA0(),
                .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
                .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
                .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]),
                .ADB10(address_b[10]), .ADB9(address_b[9]), .ADB8(address_b[8]),
                .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
                .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
                .ADB1(address_b[1]), .ADB0(address_b[0]),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
                .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0),
                .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
                .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(data_b[17]), .DOB16(data_b[16]), .DOB15(data_b[15]),
                .DOB14(data_b[14]), .DOB13(data_b[13]), .DOB12(data_b[12]),
                .DOB11(data_b[11]), .DOB10(data_b[10]), .DOB9(data_b[9]),
                .DOB8(data_b[8]), .DOB7(data_b[7]), .DOB6(data_b[6]), .DOB5(data_b[5]),
                .DOB4(data_b[4]), .DOB3(data_b[3]), .DOB2(data_b[2]), .DOB1(data_b[1]),
                .DOB0(data_b[0])
            );
        end
    endgenerate
`else
    reg [35:0] coef_mem [0:2*BANK_SIZE-1];
    reg [35:0] read_array, read_out;
    always @(posedge clk) begin
        if (write_en)
            coef_mem[write_addr] <= write_data;
        read_array <= coef_mem[read_addr];
        read_out   <= read_array;
    end
    assign read_q = read_out;
`endif

    // FLAGS ALONG THE PIPELINE
    // Stage k holds the flags of the row whose data sit k + 1 registers
    // behind the row counter.
    reg [7:0] stage_valid;
    reg [6:0] stage_first;
    reg [7:0] stage_drain;
    reg [3:0] stage_row [0:7];
    integer k;
    always @(posedge clk) begin
        stage_valid <= rst ? 8'd0 : {stage_valid[6:0], active};
        stage_first <= {stage_first[5:0], col_first};
        stage_drain <= {stage_drain[6:0], col_drain};
        stage_row[0] <= row;
        for (k = 1; k < 8; k = k + 1)
            stage_row[k] <= stage_row[k-1];
    end

    // COMPLEX MULTIPLIER
    // X is split as Xh * 2^17 + Xl with Xl zero-extended, so the eight
    // 18 x 18 products give the exact C18 x X35 product. X is taken once per
    // column, with the coefficient of row 0.
    reg signed [17:0] mul_coef_re, mul_coef_im;
    reg signed [17:0] mul_xh_re, mul_xl_re, mul_xh_im, mul_xl_im;
    reg signed [35:0] prod_rr_h, prod_rr_l, prod_ii_h, prod_ii_l;
    reg signed [35:0] prod_ri_h, prod_ri_l, prod_ir_h, prod_ir_l;
    reg signed [36:0] part_re_h, part_re_l, part_im_h, part_im_l;
    reg signed [53:0] prod_re, prod_im;
    always @(posedge clk) begin
        mul_coef_re <= read_q[35:18];
        mul_coef_im <= read_q[17:0];
        if (stage_row[2] == 4'd0) begin
            mul_xh_re <= x_hold[69:52];
            mul_xl_re <= {1'b0, x_hold[51:35]};
            mul_xh_im <= x_hold[34:17];
            mul_xl_im <= {1'b0, x_hold[16:0]};
        end

        prod_rr_h <= mul_coef_re * mul_xh_re;
        prod_rr_l <= mul_coef_re * mul_xl_re;
        prod_ii_h <= mul_coef_im * mul_xh_im;
        prod_ii_l <= mul_coef_im * mul_xl_im;
        prod_ri_h <= mul_coef_re * mul_xh_im;
        prod_ri_l <= mul_coef_re * mul_xl_im;
        prod_ir_h <= mul_coef_im * mul_xh_re;
        prod_ir_l <= mul_coef_im * mul_xl_re;

        part_re_h <= {prod_rr_h[35], prod_rr_h} - {prod_ii_h[35], prod_ii_h};
        part_re_l <= {prod_rr_l[35], prod_rr_l} - {prod_ii_l[35], prod_ii_l};
        part_im_h <= {prod_ri_h[35], prod_ri_h} + {prod_ir_h[35], prod_ir_h};
        part_im_l <= {prod_ri_l[35], prod_ri_l} + {prod_ir_l[35], prod_ir_l};

        if (stage_valid[5]) begin
            prod_re <= {part_re_h, 17'd0} + {{17{part_re_l[36]}}, part_re_l};
            prod_im <= {part_im_h, 17'd0} + {{17{part_im_l[36]}}, part_im_l};
        end else begin
            prod_re <= 54'd0;
            prod_im <= 54'd0;
        end
    end

    // ACCUMULATOR RAMS
    // Each half keeps its ten row sums in a 16 x 32 distributed RAM that is
    // read, added to and written back at the same slot every cycle, so a sum
    // returns to the adder exactly when the next product of its row arrives.
    // The 64-bit add is split in two 32-bit halves, and the upper half runs
    // one cycle behind the lower one with the carry between them. An idle
    // slot adds a zero product.
    localparam ZERO_SLOT = 4'd15;

    // The slot counter is never reset, so a solver reset leaves every sum in
    // its slot. The initial value is the configuration value of its flops,
    // and a value above 9 returns to 0 in one cycle, so entry 15 is never
    // written.
    /* verilator lint_off PROCASSINIT */
    reg  [3:0] slot = 4'd0;
    /* verilator lint_on PROCASSINIT */
    wire [3:0] slot_next = (slot >= 4'd9) ? 4'd0 : slot + 4'd1;

    // A first column reads its old sum from entry 15, which is never written
    // and holds zero from configuration, so the clear needs no gate ahead of
    // the adder.
    reg  [31:0] acc_lo [0:15];
    reg  [31:0] acc_hi [0:15];
    reg  [31:0] acc_im_lo [0:15];
    reg  [31:0] acc_im_hi [0:15];
    initial begin
        acc_lo[ZERO_SLOT]    = 32'd0;
        acc_hi[ZERO_SLOT]    = 32'd0;
        acc_im_lo[ZERO_SLOT] = 32'd0;
        acc_im_hi[ZERO_SLOT] = 32'd0;
    end

    reg  [3:0]  read_lo, read_hi;
    reg         carry, carry_im;
    reg  [21:0] term_hi, term_im_hi;
    wire        clear_lo = stage_valid[5] && stage_first[5];
    wire        clear_hi = stage_valid[6] && stage_first[6];
    wire [32:0] sum_lo    = {1'b0, acc_lo[read_lo]} + {1'b0, prod_re[31:0]};
    wire [32:0] sum_im_lo = {1'b0, acc_im_lo[read_lo]} + {1'b0, prod_im[31:0]};
    // The carry enters as the carry-in of the upper add, below bit 0.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] sum_hi    = {acc_hi[read_hi], 1'b1} + {{10{term_hi[21]}}, term_hi, carry};
    wire [32:0] sum_im_hi = {acc_im_hi[read_hi], 1'b1} + {{10{term_im_hi[21]}}, term_im_hi, carry_im};
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        slot    <= slot_next;
        read_lo <= clear_lo ? ZERO_SLOT : slot_next;
        read_hi <= clear_hi ? ZERO_SLOT : slot_next;

        acc_lo[slot]    <= sum_lo[31:0];
        acc_im_lo[slot] <= sum_im_lo[31:0];
        carry           <= sum_lo[32];
        carry_im        <= sum_im_lo[32];
        term_hi         <= prod_re[53:32];
        term_im_hi      <= prod_im[53:32];
        acc_hi[slot]    <= sum_hi[32:1];
        acc_im_hi[slot] <= sum_im_hi[32:1];
    end

    // DRAIN TAPS
    // The drain takes the lower half two cycles and the upper half one cycle
    // after their adds, the timing of the rounder and the late replay.
    reg [31:0] tap_lo_1, tap_lo_2, tap_im_lo_1, tap_im_lo_2;
    reg [31:0] tap_hi, tap_im_hi;
    reg        sum_drain;
    reg [3:0]  sum_row;
    always @(posedge clk) begin
        tap_lo_1    <= sum_lo[31:0];
        tap_lo_2    <= tap_lo_1;
        tap_im_lo_1 <= sum_im_lo[31:0];
        tap_im_lo_2 <= tap_im_lo_1;
        tap_hi      <= sum_hi[32:1];
        tap_im_hi   <= sum_im_hi[32:1];

        sum_drain <= !rst && stage_valid[7] && stage_drain[7];
        sum_row   <= stage_row[7];
    end

    // DRAIN
    // A late lane presents its sums one revolution after the drain column,
    // because it shares the rounder with the lane two places below. The RAMs
    // hold the sums unchanged until the next column's products arrive.
    generate
        if (LATE) begin : late
            wire      drain_start = sum_drain && sum_row == 4'd9;
            reg       pass;
            reg [3:0] pass_row;
            always @(posedge clk) begin
                if (rst)
                    pass <= 1'b0;
                else if (drain_start)
                    pass <= 1'b1;
                else if (pass_row == 4'd9)
                    pass <= 1'b0;
                pass_row <= drain_start ? 4'd0 : pass_row + 4'd1;
            end
            assign drain_valid = pass;
            assign drain_row   = pass_row;
        end else begin : early
            assign drain_valid = sum_drain;
            assign drain_row   = sum_row;
        end
    endgenerate

    assign drain_re = {tap_hi, tap_lo_2};
    assign drain_im = {tap_im_hi, tap_im_lo_2};

    // RESULT RAMS
    // Even and odd rows are kept apart, so a node pair is one address of
    // both. The array narrows W to V after merging the lanes.
    reg [63:0] w_even [0:4];
    reg [63:0] w_odd [0:4];
    always @(posedge clk) begin
        if (result_we && !result_row[0])
            w_even[result_row[3:1]] <= result_data;
        if (result_we && result_row[0])
            w_odd[result_row[3:1]] <= result_data;
    end

    // READOUT
    // A lane that is not addressed holds its read register at zero, so the
    // array merges the lanes with an OR.
    always @(posedge clk)
        if (rd_lane != LANE[3:0])
            rd_data <= 128'd0;
        else
            rd_data <= {w_odd[rd_pair], w_even[rd_pair]};

endmodule
