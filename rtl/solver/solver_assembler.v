// Injection assembler forming X_j from the engine partials and node tables.
module solver_assembler #(
    parameter NODES = 120
) (
    input             clk,
    input             rst,

    input             col_rd,
    input      [6:0]  col_index,

    output            pinj_rd,
    output     [6:0]  pinj_addr,
    input      [63:0] pinj_data0,
    input      [63:0] pinj_data1,
    input      [63:0] pinj_data2,
    input      [63:0] pinj_data3,

    input      [75:0] tail_data,    // re [75:38], im [37:0], two cycles after col_rd

    input             dut_we,
    input      [3:0]  dut_channel,
    input      [63:0] dut_current,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    output     [5:0]  solve_shift,

    output            x_valid,
    output     [7:0]  x_col,
    output     [69:0] x_data,       // re [69:35], im [34:0]
    output            x_first,
    output            x_drain
);

    localparam DUT_DEFAULT = NODES - 16;
    localparam LAST_COLUMN = NODES - 1;

    assign pinj_rd   = col_rd;
    assign pinj_addr = col_index;

    // REGISTERS
    reg [5:0]  shift_reg;
    reg [6:0]  dut_base;
    reg [31:0] static_re_hold;
    reg        static_we;
    reg [6:0]  static_addr;
    reg [3:0]  node_shift [0:127];
    wire       block_hit = reg_req && reg_addr[15:12] == 4'h3;
    always @(posedge clk) begin
        if (rst) begin
            shift_reg      <= 6'd0;
            dut_base       <= DUT_DEFAULT[6:0];
            static_re_hold <= 32'd0;
            static_we      <= 1'b0;
            reg_ack        <= 1'b0;
            reg_rdata      <= 32'd0;
        end else begin
            static_we <= 1'b0;
            reg_ack   <= block_hit;
            reg_rdata <= 32'd0;
            if (block_hit && reg_write) begin
                if (reg_addr[11:0] == 12'h000)
                    shift_reg <= reg_wdata[5:0];
                if (reg_addr[11:0] == 12'h001)
                    dut_base <= reg_wdata[6:0];
                if (reg_addr[11:8] == 4'h1 && !reg_addr[0])
                    static_re_hold <= reg_wdata;
                if (reg_addr[11:8] == 4'h1 && reg_addr[0])
                    static_we <= 1'b1;
            end
            if (block_hit && !reg_write) begin
                if (reg_addr[11:0] == 12'h000)
                    reg_rdata <= {26'd0, shift_reg};
                if (reg_addr[11:0] == 12'h001)
                    reg_rdata <= {25'd0, dut_base};
                if (reg_addr[11:7] == 5'b00001)
                    reg_rdata <= {28'd0, node_shift[reg_addr[6:0]]};
            end
        end
        static_addr <= reg_addr[7:1];
    end
    assign solve_shift = shift_reg;

    // NODE SHIFT TABLE
    always @(posedge clk) begin
        if (!rst && block_hit && reg_write && reg_addr[11:7] == 5'b00001)
            node_shift[reg_addr[6:0]] <= reg_wdata[3:0];
    end

    // STATIC SOURCE TABLE
    // The block RAM output is registered in the fabric before the adders,
    // because its clock-to-output delay alone takes half the cycle.
    reg [63:0] static_mem [0:127];
    reg [31:0] static_im_hold;
    reg [63:0] static_q;
    reg [63:0] static_2;
    always @(posedge clk) begin
        if (block_hit && reg_write)
            static_im_hold <= reg_wdata;
        if (static_we)
            static_mem[static_addr] <= {static_re_hold, static_im_hold};
        static_q <= static_mem[col_index];
        static_2 <= static_q;
    end

    // DEVICE UNDER TEST INJECTIONS
    // A channel reads zero until it is first written after reset, because
    // the distributed RAM itself cannot be cleared.
    reg [63:0] dut_mem [0:15];
    reg [15:0] dut_written;
    always @(posedge clk) begin
        if (dut_we)
            dut_mem[dut_channel] <= dut_current;
        if (rst)
            dut_written <= 16'd0;
        else if (dut_we)
            dut_written[dut_channel] <= 1'b1;
    end

    // COLUMN READ
    // The channel and its written flag are read in the column's own cycle,
    // and the range test is applied a cycle later.
    wire [6:0] dut_offset = col_index - dut_base;
    reg        valid_1;
    reg [6:0]  col_1;
    reg [3:0]  shift_1;
    reg        dut_hit_1;
    reg [63:0] dut_1;
    always @(posedge clk) begin
        valid_1   <= !rst && col_rd;
        col_1     <= col_index;
        shift_1   <= node_shift[col_index];
        dut_hit_1 <= col_index >= dut_base && dut_offset < 7'd16 && dut_written[dut_offset[3:0]];
        dut_1     <= dut_mem[dut_offset[3:0]];
    end

    // SEVEN-TERM SUM
    // The tail sum of a node is at most six tails of 35 bits, 38 bits a part.
    // The static, device-under-test and tail terms meet in a carry-save
    // stage, so their sum takes a single carry chain.
    reg        valid_2, valid_3, valid_4;
    reg [6:0]  col_2, col_3, col_4;
    reg [3:0]  shift_2, shift_3, shift_4;
    reg [63:0] dut_2;
    reg signed [39:0] engines_a_re, engines_a_im, engines_b_re, engines_b_im;
    reg signed [39:0] engines_re, engines_im, local_re, local_im;
    reg signed [39:0] total_re, total_im;
    wire [39:0] static_re = wide(static_2[63:32]);
    wire [39:0] static_im = wide(static_2[31:0]);
    wire [39:0] dut_re    = wide(dut_2[63:32]);
    wire [39:0] dut_im    = wide(dut_2[31:0]);
    wire [39:0] tail_re   = {{2{tail_data[75]}}, tail_data[75:38]};
    wire [39:0] tail_im   = {{2{tail_data[37]}}, tail_data[37:0]};
    wire [39:0] save_re   = static_re ^ dut_re ^ tail_re;
    wire [39:0] save_im   = static_im ^ dut_im ^ tail_im;
    wire [38:0] carry_re  = majority(static_re[38:0], dut_re[38:0], tail_re[38:0]);
    wire [38:0] carry_im  = majority(static_im[38:0], dut_im[38:0], tail_im[38:0]);
    always @(posedge clk) begin
        valid_2 <= !rst && valid_1;
        valid_3 <= !rst && valid_2;
        valid_4 <= !rst && valid_3;
        col_2   <= col_1;
        col_3   <= col_2;
        col_4   <= col_3;
        shift_2 <= shift_1;
        shift_3 <= shift_2;
        shift_4 <= shift_3;
        dut_2   <= dut_hit_1 ? dut_1 : 64'd0;

        engines_a_re <= wide(pinj_data0[63:32]) + wide(pinj_data1[63:32]);
        engines_a_im <= wide(pinj_data0[31:0])  + wide(pinj_data1[31:0]);
        engines_b_re <= wide(pinj_data2[63:32]) + wide(pinj_data3[63:32]);
        engines_b_im <= wide(pinj_data2[31:0])  + wide(pinj_data3[31:0]);

        engines_re <= engines_a_re + engines_b_re;
        engines_im <= engines_a_im + engines_b_im;
        local_re   <= save_re + {carry_re, 1'b0};
        local_im   <= save_im + {carry_im, 1'b0};

        total_re <= engines_re + local_re;
        total_im <= engines_im + local_im;
    end

    function [38:0] majority;
        input [38:0] a;
        input [38:0] b;
        input [38:0] c;
        begin
            majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    function signed [39:0] wide;
        input [31:0] value;
        begin
            wide = {{8{value[31]}}, value};
        end
    endfunction

    // SHIFT AND SATURATE
    wire [7:0] out_col;
    solver_round #(.WIDTH(40), .OUT(35), .SHIFT(4), .TAG(8)) inject_round (
        .clk      (clk),
        .rst      (rst),
        .in_valid (valid_4),
        .in_tag   ({1'b0, col_4}),
        .in_re    (total_re),
        .in_im    (total_im),
        .shift    (shift_4),
        .out_valid(x_valid),
        .out_tag  (out_col),
        .out_re   (x_data[69:35]),
        .out_im   (x_data[34:0])
    );
    assign x_col   = out_col;
    assign x_first = out_col == 8'd0;
    assign x_drain = out_col == LAST_COLUMN[7:0];

endmodule
