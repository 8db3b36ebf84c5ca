// Lane with its row sums in flip-flop rings, the reference for the accumulator RAMs.
module solver_lane_ring #(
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

    reg [35:0] coef_mem [0:2*BANK_SIZE-1];
    reg [35:0] read_array, read_out;
    always @(posedge clk) begin
        if (write_en)
            coef_mem[write_addr] <= write_data;
        read_array <= coef_mem[read_addr];
        read_out   <= read_array;
    end
    assign read_q = read_out;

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

    // ACCUMULATOR RING
    // Ten registers form the accumulate loop, so the sum of a row returns to
    // the adder exactly when the next product of that row arrives. The 64-bit
    // add is split in two 32-bit halves, and the upper ring runs one cycle
    // behind the lower one with the carry between them. An idle slot adds a
    // zero product, and the clear of a first column is the synchronous reset
    // of the ring register ahead of the adder, so the adders need no muxes.
    reg [31:0] ring_lo [0:9];
    reg [31:0] ring_hi [0:9];
    reg [31:0] ring_im_lo [0:9];
    reg [31:0] ring_im_hi [0:9];
    reg        carry, carry_im;
    reg [21:0] term_hi, term_im_hi;
    wire        clear_lo = stage_valid[5] && stage_first[5];
    wire        clear_hi = stage_valid[6] && stage_first[6];
    wire [32:0] sum_lo    = {1'b0, ring_lo[9]} + {1'b0, prod_re[31:0]};
    wire [32:0] sum_im_lo = {1'b0, ring_im_lo[9]} + {1'b0, prod_im[31:0]};
    // The carry enters as the carry-in of the upper add, below bit 0.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] sum_hi    = {ring_hi[9], 1'b1} + {{10{term_hi[21]}}, term_hi, carry};
    wire [32:0] sum_im_hi = {ring_im_hi[9], 1'b1} + {{10{term_im_hi[21]}}, term_im_hi, carry_im};
    /* verilator lint_on UNUSEDSIGNAL */
    reg         sum_drain;
    reg [3:0]   sum_row;
    integer m;
    always @(posedge clk) begin
        ring_lo[0]    <= sum_lo[31:0];
        ring_im_lo[0] <= sum_im_lo[31:0];
        carry         <= sum_lo[32];
        carry_im      <= sum_im_lo[32];
        term_hi       <= prod_re[53:32];
        term_im_hi    <= prod_im[53:32];
        ring_hi[0]    <= sum_hi[32:1];
        ring_im_hi[0] <= sum_im_hi[32:1];

        for (m = 1; m < 9; m = m + 1) begin
            ring_lo[m]    <= ring_lo[m-1];
            ring_hi[m]    <= ring_hi[m-1];
            ring_im_lo[m] <= ring_im_lo[m-1];
            ring_im_hi[m] <= ring_im_hi[m-1];
        end
        ring_lo[9]    <= clear_lo ? 32'd0 : ring_lo[8];
        ring_im_lo[9] <= clear_lo ? 32'd0 : ring_im_lo[8];
        ring_hi[9]    <= clear_hi ? 32'd0 : ring_hi[8];
        ring_im_hi[9] <= clear_hi ? 32'd0 : ring_im_hi[8];

        sum_drain <= !rst && stage_valid[7] && stage_drain[7];
        sum_row   <= stage_row[7];
    end

    // DRAIN
    // A late lane presents its sums one revolution after the drain column,
    // because it shares the rounder with the lane two places below. The ring
    // holds the sums unchanged until the next column's products arrive.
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

    assign drain_re = {ring_hi[0], ring_lo[1]};
    assign drain_im = {ring_im_hi[0], ring_im_lo[1]};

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
