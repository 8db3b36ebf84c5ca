// Pipelined saturating round-half-up right shift of a complex value, three stages.
module solver_round #(
    parameter WIDTH = 64,
    parameter OUT   = 32,
    parameter SHIFT = 6,
    parameter TAG   = 4
) (
    input                  clk,
    input                  rst,
    input                  in_valid,
    input      [TAG-1:0]   in_tag,
    input      [WIDTH-1:0] in_re,
    input      [WIDTH-1:0] in_im,
    input      [SHIFT-1:0] shift,
    output reg             out_valid,
    output reg [TAG-1:0]   out_tag,
    output reg [OUT-1:0]   out_re,
    output reg [OUT-1:0]   out_im
);

    localparam EXT = (WIDTH + 1 > OUT + 8) ? WIDTH + 1 : OUT + 8;

    // COARSE SHIFT AND UPPER RANGE TEST
    // rshr(x, s) is formed as ((2x >>> s) + 1) >>> 1, which also gives x
    // itself for s = 0. The result is in range exactly when every bit of x
    // from bit s + OUT - 1 up equals the sign. With s = 8a + f, the bits above
    // the coarse window are tested in bytes, whole bytes from byte a up, and
    // the f + 1 top bits of the window are tested after the coarse shift.
    localparam GROUPS = (WIDTH > OUT + 8) ? (WIDTH - OUT - 1) / 8 : 1;
    wire signed [EXT-1:0] wide_re = {{(EXT-WIDTH){in_re[WIDTH-1]}}, in_re[WIDTH-2:0], 1'b0};
    wire signed [EXT-1:0] wide_im = {{(EXT-WIDTH){in_im[WIDTH-1]}}, in_im[WIDTH-2:0], 1'b0};

    // Only the low bits of each shift are used, and synthesis drops the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [EXT-1:0] coarse_re = wide_re >>> {shift[SHIFT-1:3], 3'b000};
    wire signed [EXT-1:0] coarse_im = wide_im >>> {shift[SHIFT-1:3], 3'b000};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [WIDTH-1:0] differ_re = in_re ^ {WIDTH{in_re[WIDTH-1]}};
    wire [WIDTH-1:0] differ_im = in_im ^ {WIDTH{in_im[WIDTH-1]}};
    reg  [GROUPS-1:0] group_re, group_im;
    integer g, b;
    always @(*) begin
        group_re = {GROUPS{1'b0}};
        group_im = {GROUPS{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1)
            for (b = OUT + 7 + 8 * g; b < OUT + 15 + 8 * g && b < WIDTH; b = b + 1)
                if (g >= shift[SHIFT-1:3]) begin
                    group_re[g] = group_re[g] | differ_re[b];
                    group_im[g] = group_im[g] | differ_im[b];
                end
    end

    reg                  valid_1, valid_2;
    reg  [TAG-1:0]       tag_1, tag_2;
    reg  [2:0]           fine_1;
    reg  [7:0]           window_1;
    reg                  upper_re_1, upper_im_1, over_re_2, over_im_2;
    reg                  sign_re_1, sign_im_1, sign_re_2, sign_im_2;
    reg  signed [OUT+7:0] re_1, im_1;
    reg  [OUT:0]         re_2, im_2;
    always @(posedge clk) begin
        valid_1    <= !rst && in_valid;
        tag_1      <= in_tag;
        fine_1     <= shift[2:0];
        window_1   <= 8'hFF << shift[2:0];
        sign_re_1  <= in_re[WIDTH-1];
        sign_im_1  <= in_im[WIDTH-1];
        upper_re_1 <= group_re != {GROUPS{1'b0}};
        upper_im_1 <= group_im != {GROUPS{1'b0}};
        re_1       <= coarse_re[OUT+7:0];
        im_1       <= coarse_im[OUT+7:0];
    end

    // FINE SHIFT AND WINDOW RANGE TEST
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [OUT+7:0] fine_re = re_1 >>> fine_1;
    wire signed [OUT+7:0] fine_im = im_1 >>> fine_1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0] window_re = (re_1[OUT+7:OUT] ^ {8{sign_re_1}}) & window_1;
    wire [7:0] window_im = (im_1[OUT+7:OUT] ^ {8{sign_im_1}}) & window_1;
    always @(posedge clk) begin
        valid_2   <= !rst && valid_1;
        tag_2     <= tag_1;
        sign_re_2 <= sign_re_1;
        sign_im_2 <= sign_im_1;
        over_re_2 <= upper_re_1 || window_re != 8'd0;
        over_im_2 <= upper_im_1 || window_im != 8'd0;
        re_2      <= fine_re[OUT:0];
        im_2      <= fine_im[OUT:0];
    end

    // ROUND AND SATURATE
    always @(posedge clk) begin
        out_valid <= !rst && valid_2;
        out_tag   <= tag_2;
        out_re    <= round_saturate(re_2, sign_re_2, over_re_2);
        out_im    <= round_saturate(im_2, sign_im_2, over_im_2);
    end

    localparam [OUT-1:0] MOST  = {1'b0, {(OUT-1){1'b1}}};
    localparam [OUT-1:0] LEAST = {1'b1, {(OUT-1){1'b0}}};

    function [OUT-1:0] round_saturate;
        input [OUT:0] value;
        input         sign;
        input         over;
        begin
            if (over)
                round_saturate = sign ? LEAST : MOST;
            else if (!sign && value[OUT-1:0] == {OUT{1'b1}})
                round_saturate = MOST;
            else
                round_saturate = value[OUT:1] + {{(OUT-1){1'b0}}, value[0]};
        end
    endfunction

endmodule
