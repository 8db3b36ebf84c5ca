// Pipelined sat18(rshr(x, s)) of a complex value, three stages.
module solver_round #(
    parameter WIDTH = 48,
    parameter TAG   = 4
) (
    input                  clk,
    input                  rst,
    input                  in_valid,
    input      [TAG-1:0]   in_tag,
    input      [WIDTH-1:0] in_re,
    input      [WIDTH-1:0] in_im,
    input      [4:0]       shift,
    output reg             out_valid,
    output reg [TAG-1:0]   out_tag,
    output     [35:0]      out_v
);

    // RANGE TEST AND COARSE SHIFT
    // rshr(x, s) is formed as (x >>> (s - 1) + 1) >>> 1. The result is in
    // range exactly when every bit of x from bit s + 17 up equals the sign,
    // so the shifters only produce the 19 bits that reach the output.
    wire [4:0] shift_less = (shift == 5'd0) ? 5'd0 : shift - 5'd1;
    wire [WIDTH-1:0] high_mask = {WIDTH{1'b1}} << ({1'b0, shift} + 6'd17);

    // Only the low bits of each shift are used, and synthesis drops the rest.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [WIDTH-1:0] coarse_re = $signed(in_re) >>> {shift_less[4:3], 3'b000};
    wire signed [WIDTH-1:0] coarse_im = $signed(in_im) >>> {shift_less[4:3], 3'b000};
    /* verilator lint_on UNUSEDSIGNAL */

    reg                valid_1, valid_2;
    reg  [TAG-1:0]     tag_1, tag_2;
    reg                exact_1, exact_2;
    reg  [2:0]         fine_1;
    reg                over_re_1, over_im_1, over_re_2, over_im_2;
    reg                sign_re_1, sign_im_1, sign_re_2, sign_im_2;
    reg  signed [25:0] re_1, im_1;
    reg  [18:0]        re_2, im_2;
    always @(posedge clk) begin
        valid_1   <= !rst && in_valid;
        tag_1     <= in_tag;
        exact_1   <= shift == 5'd0;
        fine_1    <= shift_less[2:0];
        sign_re_1 <= in_re[WIDTH-1];
        sign_im_1 <= in_im[WIDTH-1];
        over_re_1 <= ((in_re ^ {WIDTH{in_re[WIDTH-1]}}) & high_mask) != {WIDTH{1'b0}};
        over_im_1 <= ((in_im ^ {WIDTH{in_im[WIDTH-1]}}) & high_mask) != {WIDTH{1'b0}};
        re_1      <= coarse_re[25:0];
        im_1      <= coarse_im[25:0];
    end

    // FINE SHIFT
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] fine_re = re_1 >>> fine_1;
    wire signed [25:0] fine_im = im_1 >>> fine_1;
    /* verilator lint_on UNUSEDSIGNAL */
    always @(posedge clk) begin
        valid_2   <= !rst && valid_1;
        tag_2     <= tag_1;
        exact_2   <= exact_1;
        sign_re_2 <= sign_re_1;
        sign_im_2 <= sign_im_1;
        over_re_2 <= over_re_1;
        over_im_2 <= over_im_1;
        re_2      <= fine_re[18:0];
        im_2      <= fine_im[18:0];
    end

    // ROUND AND SATURATE
    reg [17:0] sat_re, sat_im;
    always @(posedge clk) begin
        out_valid <= !rst && valid_2;
        out_tag   <= tag_2;
        sat_re    <= round_saturate(re_2, sign_re_2, over_re_2, exact_2);
        sat_im    <= round_saturate(im_2, sign_im_2, over_im_2, exact_2);
    end
    assign out_v = {sat_re, sat_im};

    function [17:0] round_saturate;
        input [18:0] value;
        input        sign;
        input        over;
        input        exact;
        reg   [17:0] up;
        begin
            up = value[18:1] + {17'd0, value[0]};
            if (over)
                round_saturate = sign ? 18'h20000 : 18'h1FFFF;
            else if (exact)
                round_saturate = value[17:0];
            else if (!sign && value[17:0] == 18'h3FFFF)
                round_saturate = 18'h1FFFF;
            else
                round_saturate = up;
        end
    endfunction

endmodule
