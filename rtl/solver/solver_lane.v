// One complex network-solve lane owning ten matrix rows.
module solver_lane #(
    parameter LANE = 0
) (
    input             clk,
    input             rst,

    input             bank_flip,

    input             inj_valid,
    input      [7:0]  inj_col,
    input      [35:0] inj_data,
    input             inj_first,
    input             inj_drain,

    input             coef_we,
    input      [3:0]  coef_lane,
    input      [10:0] coef_addr,
    input      [35:0] coef_data,

    input      [4:0]  solve_shift,

    input      [2:0]  rd_pair,
    output reg [71:0] rd_data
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
    reg [35:0] x_hold;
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
    reg [35:0] coef_mem [0:2*BANK_SIZE-1];
    reg [11:0] read_addr;
    reg [35:0] read_data;
    always @(posedge clk) begin
        if (write_en)
            coef_mem[write_addr] <= write_data;
        read_addr <= col_base + {8'd0, row};
        read_data <= coef_mem[read_addr];
    end

    // FLAGS ALONG THE PIPELINE
    reg [4:0] stage_valid;
    reg [4:0] stage_first;
    reg [4:0] stage_drain;
    reg [3:0] stage_row [0:4];
    reg [35:0] x_delay [0:1];
    integer k;
    integer m;
    always @(posedge clk) begin
        stage_valid <= rst ? 5'd0 : {stage_valid[3:0], active};
        stage_first <= {stage_first[3:0], col_first};
        stage_drain <= {stage_drain[3:0], col_drain};
        stage_row[0] <= row;
        for (k = 1; k < 5; k = k + 1)
            stage_row[k] <= stage_row[k-1];
        x_delay[0] <= x_hold;
        x_delay[1] <= x_delay[0];
    end

    // COMPLEX MULTIPLIER
    reg signed [17:0] mul_coef_re, mul_coef_im, mul_x_re, mul_x_im;
    reg signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;
    reg signed [36:0] prod_re, prod_im;
    always @(posedge clk) begin
        mul_coef_re <= read_data[35:18];
        mul_coef_im <= read_data[17:0];
        mul_x_re    <= x_delay[1][35:18];
        mul_x_im    <= x_delay[1][17:0];

        prod_rr <= mul_coef_re * mul_x_re;
        prod_ii <= mul_coef_im * mul_x_im;
        prod_ri <= mul_coef_re * mul_x_im;
        prod_ir <= mul_coef_im * mul_x_re;

        prod_re <= {prod_rr[35], prod_rr} - {prod_ii[35], prod_ii};
        prod_im <= {prod_ri[35], prod_ri} + {prod_ir[35], prod_ir};
    end

    // ACCUMULATOR RING
    // Ten registers form the accumulate loop, so the sum of a row returns to
    // the adder exactly when the next product of that row arrives.
    reg signed [47:0] ring_re [0:9];
    reg signed [47:0] ring_im [0:9];
    wire signed [47:0] add_re = stage_first[4] ? 48'sd0 : ring_re[9];
    wire signed [47:0] add_im = stage_first[4] ? 48'sd0 : ring_im[9];
    wire signed [47:0] term_re = stage_valid[4] ? {{11{prod_re[36]}}, prod_re} : 48'sd0;
    wire signed [47:0] term_im = stage_valid[4] ? {{11{prod_im[36]}}, prod_im} : 48'sd0;
    reg       sum_drain;
    reg [3:0] sum_row;
    always @(posedge clk) begin
        ring_re[0] <= stage_valid[4] ? add_re + term_re : ring_re[9];
        ring_im[0] <= stage_valid[4] ? add_im + term_im : ring_im[9];
        for (m = 1; m < 10; m = m + 1) begin
            ring_re[m] <= ring_re[m-1];
            ring_im[m] <= ring_im[m-1];
        end
        sum_drain <= !rst && stage_valid[4] && stage_drain[4];
        sum_row   <= stage_row[4];
    end

    // DRAIN
    wire [35:0] drain_v;
    wire        drain_valid;
    wire [3:0]  drain_row;
    solver_round #(.WIDTH(48), .TAG(4)) drain_round (
        .clk      (clk),
        .rst      (rst),
        .in_valid (sum_drain),
        .in_tag   (sum_row),
        .in_re    (ring_re[0]),
        .in_im    (ring_im[0]),
        .shift    (solve_shift),
        .out_valid(drain_valid),
        .out_tag  (drain_row),
        .out_v    (drain_v)
    );

    // Even and odd rows are kept in two distributed RAMs, so a node pair is
    // one address of both and needs no wide read multiplexer.
    reg [35:0] v_even [0:4];
    reg [35:0] v_odd [0:4];
    always @(posedge clk) begin
        if (drain_valid && !drain_row[0])
            v_even[drain_row[3:1]] <= drain_v;
        if (drain_valid && drain_row[0])
            v_odd[drain_row[3:1]] <= drain_v;
    end

    // READOUT
    always @(posedge clk)
        rd_data <= {v_odd[rd_pair], v_even[rd_pair]};

endmodule
