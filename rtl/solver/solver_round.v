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

    localparam EXT = (WIDTH > OUT + 8) ? WIDTH : OUT + 8;

    // RANGE TEST AND COARSE SHIFT
    // rshr(x, s) is formed as (x >>> (s - 1) + 1) >>> 1. The result is in
    // range exactly when every bit of x from bit s + OUT - 1 up equals the
    // sign, so the shifters only produce the OUT + 1 bits that are kept.
    wire [SHIFT-1:0] shift_less = (shift == {SHIFT{1'b0}}) ? {SHIFT{1'b0}} : shift - 1'b1;
    wire [31:0]      high_start = {{(32-SHIFT){1'b0}}, shift} + OUT - 1;
    wire [WIDTH-1:0] high_mask  = {WIDTH{1'b1}} << high_start;
    wire signed [EXT-1:0] wide_re = {{(EXT-WIDTH+1){in_re[WIDTH-1]}}, in_re[WIDTH-2:0]};
    wire signed [EXT-1:0] wide_im = {{(EXT-WIDTH+1){in_im[WIDTH-1]}}, in_im[WIDTH-2:0]};

    // Only the low bits of each shift are used, and synthesis drops the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [EXT-1:0] coarse_re = wide_re >>> {shift_less[SHIFT-1:3], 3'b000};
    wire signed [EXT-1:0] coarse_im = wide_im >>> {shift_less[SHIFT-1:3], 3'b000};
    /* verilator lint_on UNUSEDSIGNAL */

    reg                  valid_1, valid_2;
    reg  [TAG-1:0]       tag_1, tag_2;
    reg                  exact_1, exact_2;
    reg  [2:0]           fine_1;
    reg                  over_re_1, over_im_1, over_re_2, over_im_2;
    reg                  sign_re_1, sign_im_1, sign_re_2, sign_im_2;
    reg  signed [OUT+7:0] re_1, im_1;
    reg  [OUT:0]         re_2, im_2;
    always @(posedge clk) begin
        valid_1   <= !rst && in_valid;
        tag_1     <= in_tag;
        exact_1   <= shift == {SHIFT{1'b0}};
        fine_1    <= shift_less[2:0];
        sign_re_1 <= in_re[WIDTH-1];
        sign_im_1 <= in_im[WIDTH-1];
        over_re_1 <= ((in_re ^ {WIDTH{in_re[WIDTH-1]}}) & high_mask) != {WIDTH{1'b0}};
        over_im_1 <= ((in_im ^ {WIDTH{in_im[WIDTH-1]}}) & high_mask) != {WIDTH{1'b0}};
        re_1      <= coarse_re[OUT+7:0];
        im_1      <= coarse_im[OUT+7:0];
    end

    // FINE SHIFT
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [OUT+7:0] fine_re = re_1 >>> fine_1;
    wire signed [OUT+7:0] fine_im = im_1 >>> fine_1;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        valid_2   <= !rst && valid_1;
        tag_2     <= tag_1;
        exact_2   <= exact_1;
        sign_re_2 <= sign_re_1;
        sign_im_2 <= sign_im_1;
        over_re_2 <= over_re_1;
        over_im_2 <= over_im_1;
        re_2      <= fine_re[OUT:0];
        im_2      <= fine_im[OUT:0];
    end

    // ROUND AND SATURATE
    always @(posedge clk) begin
        out_valid <= !rst && valid_2;
        out_tag   <= tag_2;
        out_re    <= round_saturate(re_2, sign_re_2, over_re_2, exact_2);
        out_im    <= round_saturate(im_2, sign_im_2, over_im_2, exact_2);
    end

    localparam [OUT-1:0] MOST  = {1'b0, {(OUT-1){1'b1}}};
    localparam [OUT-1:0] LEAST = {1'b1, {(OUT-1){1'b0}}};

    function [OUT-1:0] round_saturate;
        input [OUT:0] value;
        input         sign;
        input         over;
        input         exact;
        begin
            if (over)
                round_saturate = sign ? LEAST : MOST;
            else if (exact)
                round_saturate = value[OUT-1:0];
            else if (!sign && value[OUT-1:0] == {OUT{1'b1}})
                round_saturate = MOST;
            else
                round_saturate = value[OUT:1] + {{(OUT-1){1'b0}}, value[0]};
        end
    endfunction

endmodule
