// Datapath of one machine engine, run in lockstep with the others by engine_array.
module engine_core (
    input  wire        clk,
    input  wire        rst,

    // ISSUE
    input  wire        issue_valid,
    input  wire [43:0] issue_word,         // instruction bits 63:20
    input  wire        issue_inj,          // the issued word is an INJ
    input  wire [31:0] pole_word,          // pole_zero of the instruction in stage 2

    // V BUS
    input  wire        vbus_valid,
    input  wire [5:0]  vbus_pair,          // vbus_node / 2
    input  wire [35:0] vbus_v0,
    input  wire [35:0] vbus_v1,

    // HOST ACCESS
    input  wire        host_rd,
    input  wire [8:0]  host_addr,
    input  wire        host_p_we,
    input  wire [35:0] host_p_data,
    input  wire        host_d_we,
    input  wire [71:0] host_d_data,
    output wire [35:0] host_p_q,
    output wire [71:0] host_d_q,

    // PORT MAP WRITE
    input  wire        map_we,
    input  wire [6:0]  map_waddr,
    input  wire [6:0]  map_wdata,
    output wire [6:0]  host_map_q,

    // INJECTION AND PUBLISH PORT
    input  wire        port_inj_read,      // INJ in stage 7 owns the read port
    input  wire        port_inj_write,     // INJ in stage 10 owns the write port
    input  wire [8:0]  port_raddr,
    input  wire        port_we,
    input  wire        port_clear,
    input  wire [8:0]  port_waddr,
    output wire [71:0] port_q
);

    localparam [3:0] OP_MUL = 4'd1;
    localparam [3:0] OP_MAC = 4'd2;
    localparam [3:0] OP_ADD = 4'd4;
    localparam [3:0] OP_STD = 4'd5;
    localparam [3:0] OP_INJ = 4'd6;
    localparam [3:0] OP_STZ = 4'd8;

    localparam [6:0] NO_NODE = 7'd127;

    // narrow(d) = sat18(rshr(d, 18)) of one 36-bit part; only the positive
    // rounding carry can leave the 18-bit range
    function [17:0] narrow;
        input [18:0] d;                    // part bits 35:17
        begin
            if (d[18:1] == 18'h1FFFF)
                narrow = d[18:1];
            else
                narrow = d[18:1] + {17'd0, d[0]};
        end
    endfunction

    function [35:0] sat36;
        input [48:0] x;
        begin
            if (x[48:35] == {14{x[48]}})
                sat36 = x[35:0];
            else
                sat36 = {x[48], {35{~x[48]}}};
        end
    endfunction

    function [31:0] sat32;
        input [48:0] x;
        begin
            if (x[48:31] == {18{x[48]}})
                sat32 = x[31:0];
            else
                sat32 = {x[48], {31{~x[48]}}};
        end
    endfunction

    function [17:0] sat18;
        input [48:0] x;
        begin
            if (x[48:17] == {32{x[48]}})
                sat18 = x[17:0];
            else
                sat18 = {x[48], {17{~x[48]}}};
        end
    endfunction

    function [31:0] sat32_sum;
        input [32:0] x;
        begin
            if (x[32] == x[31])
                sat32_sum = x[31:0];
            else
                sat32_sum = {x[32], {31{~x[32]}}};
        end
    endfunction

    // PORT MAP
    // Port A translates a for V reads and dst for INJ, which reads no
    // operand. Port B translates b and serves host reads while idle.
    (* ram_style = "distributed" *) reg [6:0] map_a [0:127];
    (* ram_style = "distributed" *) reg [6:0] map_b [0:127];

    wire [6:0] map_raddr_a = issue_inj ? issue_word[12:6] : issue_word[35:29];
    wire [6:0] map_raddr_b = host_rd ? host_addr[6:0] : issue_word[24:18];
    reg  [6:0] node_a0, node_b0;
    reg  [6:0] node_host1;

    always @(posedge clk) begin
        if (map_we) begin
            map_a[map_waddr] <= map_wdata;
            map_b[map_waddr] <= map_wdata;
        end
        node_a0    <= map_a[map_raddr_a];
        node_b0    <= map_b[map_raddr_b];
        node_host1 <= node_b0;
    end

    assign host_map_q = node_host1;

    // STAGE 0 DECODE
    reg        valid0;
    reg [43:0] ir;

    always @(posedge clk or posedge rst)
        if (rst)
            valid0 <= 1'b0;
        else
            valid0 <= issue_valid;

    always @(posedge clk)
        ir <= issue_word;

    wire [3:0] op0    = ir[43:40];
    wire [1:0] asel0  = ir[39:38];
    wire [8:0] a0     = ir[37:29];
    wire [1:0] bsel0  = ir[28:27];
    wire [8:0] b0     = ir[26:18];
    wire       conj0  = ir[17];
    wire       neg0   = ir[16];
    wire       real0  = ir[15];
    wire [8:0] dst0   = ir[14:6];
    wire [5:0] shift0 = ir[5:0];

    // D WRITE PORT
    reg        d_we10;
    reg [7:0]  d_waddr10;
    reg [71:0] d_full10;
    reg [35:0] d_narrow10;

    // P MEMORY
    wire [35:0] pa_q;
    wire [35:0] pb_q;

    engine_ram #(.WIDTH(36), .DEPTH_LOG2(9)) p_a_ram (
        .clk(clk), .we(host_p_we), .waddr(host_addr), .wdata(host_p_data),
        .raddr(host_rd ? host_addr : a0), .q(pa_q));

    engine_ram #(.WIDTH(36), .DEPTH_LOG2(9)) p_b_ram (
        .clk(clk), .we(host_p_we), .waddr(host_addr), .wdata(host_p_data),
        .raddr(b0), .q(pb_q));

    // D MEMORY
    // Port A keeps only the narrowed copy, port B the full word.
    wire [35:0] da_q;
    wire [71:0] db_q;
    wire [7:0]  db_raddr = host_rd ? host_addr[7:0] : b0[7:0];

    engine_ram #(.WIDTH(36), .DEPTH_LOG2(8)) d_a_ram (
        .clk(clk), .we(d_we10), .waddr(d_waddr10), .wdata(d_narrow10),
        .raddr(a0[7:0]), .q(da_q));

    engine_ram #(.WIDTH(72), .DEPTH_LOG2(8)) d_b_ram (
        .clk(clk), .we(d_we10), .waddr(d_waddr10), .wdata(d_full10),
        .raddr(db_raddr), .q(db_q));

    // V MEMORY
    reg        v_we;
    reg [5:0]  v_waddr;
    reg [71:0] v_wdata;

    always @(posedge clk or posedge rst)
        if (rst)
            v_we <= 1'b0;
        else
            v_we <= vbus_valid;

    always @(posedge clk) begin
        v_waddr <= vbus_pair;
        v_wdata <= {vbus_v1, vbus_v0};
    end

    wire [71:0] va_q;
    wire [71:0] vb_q;

    engine_ram #(.WIDTH(72), .DEPTH_LOG2(6)) v_a_ram (
        .clk(clk), .we(v_we), .waddr(v_waddr), .wdata(v_wdata),
        .raddr(node_a0[6:1]), .q(va_q));

    engine_ram #(.WIDTH(72), .DEPTH_LOG2(6)) v_b_ram (
        .clk(clk), .we(v_we), .waddr(v_waddr), .wdata(v_wdata),
        .raddr(node_b0[6:1]), .q(vb_q));

    // STAGE 1 READ
    // A D read on the edge of a D write gets the new word through the bypass,
    // so a write becomes visible exactly 10 instructions later.
    reg        valid1;
    reg [3:0]  op1;
    reg [1:0]  asel1, bsel1;
    reg        a_odd1, b_odd1;
    reg        conj1, neg1, real1;
    reg [8:0]  dst1;
    reg [5:0]  shift1;
    reg        hit_a1, hit_b1;
    reg [71:0] bypass_full1;
    reg [35:0] bypass_narrow1;

    always @(posedge clk or posedge rst)
        if (rst)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;

    // An unmapped port turns its V operand into the zero operand, and an INJ
    // carries its node in dst from here on, with bit 7 set to drop it.
    always @(posedge clk) begin
        op1            <= op0;
        asel1          <= asel0 == 2'd2 && node_a0 == NO_NODE ? 2'd3 : asel0;
        bsel1          <= bsel0 == 2'd1 && node_b0 == NO_NODE ? 2'd3 : bsel0;
        a_odd1         <= node_a0[0];
        b_odd1         <= node_b0[0];
        conj1          <= conj0;
        neg1           <= neg0;
        real1          <= real0;
        dst1           <= op0 == OP_INJ ? {1'b0, node_a0 == NO_NODE, node_a0} : dst0;
        shift1         <= shift0;
        hit_a1         <= d_we10 && d_waddr10 == a0[7:0];
        hit_b1         <= d_we10 && d_waddr10 == b0[7:0];
        bypass_full1   <= d_full10;
        bypass_narrow1 <= d_narrow10;
    end

    // STAGE 2 OPERANDS
    reg        valid2;
    reg [3:0]  op2;
    reg        conj2, neg2, real2;
    reg [8:0]  dst2;
    reg [5:0]  shift2;
    reg        hit_b2;
    reg [4:0]  a_pick2, b_pick2;        // one-hot operand sources
    reg [71:0] bypass_full2;
    reg [35:0] bypass_narrow2;
    reg [35:0] pa2, pb2, da2;
    reg [71:0] db2, va2, vb2;

    always @(posedge clk or posedge rst)
        if (rst)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;

    always @(posedge clk) begin
        op2            <= op1;
        conj2          <= conj1;
        neg2           <= neg1;
        real2          <= real1;
        dst2           <= dst1;
        shift2         <= shift1;
        hit_b2         <= hit_b1;
        a_pick2        <= {asel1 == 2'd2 &&  a_odd1, asel1 == 2'd2 && !a_odd1,
                           asel1 == 2'd1 &&  hit_a1, asel1 == 2'd1 && !hit_a1,
                           asel1 == 2'd0};
        b_pick2        <= {bsel1 == 2'd1 &&  b_odd1, bsel1 == 2'd1 && !b_odd1,
                           bsel1 == 2'd0 &&  hit_b1, bsel1 == 2'd0 && !hit_b1,
                           bsel1 == 2'd2};
        bypass_full2   <= bypass_full1;
        bypass_narrow2 <= bypass_narrow1;
        pa2            <= pa_q;
        pb2            <= pb_q;
        da2            <= da_q;
        db2            <= db_q;
        va2            <= va_q;
        vb2            <= vb_q;
    end

    assign host_p_q = pa2;
    assign host_d_q = db2;

    // OPERAND SELECT
    // The bypass word is narrowed already, so only a D word read from the
    // memory passes the narrowing ahead of the AND-OR select.
    wire [71:0] d_full_b   = hit_b2 ? bypass_full2 : db2;
    wire [35:0] d_narrow_b = {narrow(db2[71:53]), narrow(db2[35:17])};

    wire [35:0] operand_a =
        ({36{a_pick2[0]}} & pa2) |
        ({36{a_pick2[1]}} & da2) |
        ({36{a_pick2[2]}} & bypass_narrow2) |
        ({36{a_pick2[3]}} & va2[35:0]) |
        ({36{a_pick2[4]}} & va2[71:36]);

    wire [35:0] operand_b =
        ({36{b_pick2[0]}} & pb2) |
        ({36{b_pick2[1]}} & d_narrow_b) |
        ({36{b_pick2[2]}} & bypass_narrow2) |
        ({36{b_pick2[3]}} & vb2[35:0]) |
        ({36{b_pick2[4]}} & vb2[71:36]);

    // STZ POLE SELECT
    // k = re(P[b]) comes from port B of P whatever bsel says. An STZ whose
    // pole has no flag, or has bit 5 set, goes on as a NOP.
    wire [5:0] pole2  = pb2[23:18];
    wire       clear2 = !pole2[5] && pole_word[pole2[4:0]];

    reg        valid3;
    reg [3:0]  op3;
    reg        conj3, neg3, real3;
    reg [8:0]  dst3;
    reg [5:0]  shift3;
    reg [35:0] opa3, opb3;
    reg [71:0] d_full3;

    always @(posedge clk or posedge rst)
        if (rst)
            valid3 <= 1'b0;
        else
            valid3 <= valid2;

    always @(posedge clk) begin
        op3     <= op2 == OP_STZ && !clear2 ? 4'd0 : op2;
        conj3   <= conj2;
        neg3    <= neg2;
        real3   <= real2;
        dst3    <= dst2;
        shift3  <= shift2;
        d_full3 <= d_full_b;
        opa3    <= operand_a;
        opb3    <= operand_b;
    end

    // STAGE 3 MULTIPLY
    wire signed [17:0] a_re = opa3[35:18];
    wire signed [17:0] a_im = opa3[17:0];
    wire signed [17:0] b_re = opb3[35:18];
    wire signed [17:0] b_im = opb3[17:0];

    wire signed [47:0] load_re = {{12{d_full3[71]}}, d_full3[71:36]};
    wire signed [47:0] load_im = {{12{d_full3[35]}}, d_full3[35:0]};

    reg        valid4;
    reg [3:0]  op4;
    reg        conj4, neg4, real4;
    reg [8:0]  dst4;
    reg [5:0]  shift4;
    reg signed [35:0] p_rr4, p_ii4, p_ri4, p_ir4;
    reg [47:0] load_re4, load_im4;

    always @(posedge clk or posedge rst)
        if (rst)
            valid4 <= 1'b0;
        else
            valid4 <= valid3;

    // LDA and ADD shifts above 12 are not valid, so only shift[3:0] is used.
    always @(posedge clk) begin
        op4      <= op3;
        conj4    <= conj3;
        neg4     <= neg3;
        real4    <= real3;
        dst4     <= dst3;
        shift4   <= shift3;
        p_rr4    <= a_re * b_re;
        p_ii4    <= a_im * b_im;
        p_ri4    <= a_re * b_im;
        p_ir4    <= a_im * b_re;
        load_re4 <= load_re << shift3[3:0];
        load_im4 <= load_im << shift3[3:0];
    end

    // STAGE 4 COMBINE
    // conj flips the signs of the b_im products, which is exact even for
    // b_im = -2^17 where a negated operand would not fit 18 bits.
    wire signed [36:0] prod_re = conj4 ? p_rr4 + p_ii4 : p_rr4 - p_ii4;
    wire signed [36:0] prod_im = conj4 ? p_ir4 - p_ri4 : p_ir4 + p_ri4;
    wire               product4 = op4 == OP_MUL || op4 == OP_MAC;

    reg        valid5;
    reg [3:0]  op5;
    reg        real5;
    reg [8:0]  dst5;
    reg [5:0]  shift5;
    reg        acc_we5, acc_keep5, acc_sub5;
    reg [47:0] addend_re5, addend_im5;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid5  <= 1'b0;
            acc_we5 <= 1'b0;
        end else begin
            valid5  <= valid4;
            acc_we5 <= valid4 && op4 >= OP_MUL && op4 <= OP_ADD;
        end

    always @(posedge clk) begin
        op5        <= op4;
        real5      <= real4;
        dst5       <= dst4;
        shift5     <= shift4;
        acc_keep5  <= op4 == OP_MAC || op4 == OP_ADD;
        acc_sub5   <= neg4;
        addend_re5 <= product4 ? {{11{prod_re[36]}}, prod_re} : load_re4;
        addend_im5 <= product4 ? {{11{prod_im[36]}}, prod_im} : load_im4;
    end

    // STAGE 5 ACCUMULATE
    reg [47:0] acc_re, acc_im;

    wire [47:0] acc_base_re = acc_keep5 ? acc_re : 48'd0;
    wire [47:0] acc_base_im = acc_keep5 ? acc_im : 48'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            acc_re <= 48'd0;
            acc_im <= 48'd0;
        end else if (acc_we5) begin
            acc_re <= acc_base_re + (addend_re5 ^ {48{acc_sub5}}) + {47'd0, acc_sub5};
            acc_im <= acc_base_im + (addend_im5 ^ {48{acc_sub5}}) + {47'd0, acc_sub5};
        end

    // STAGES 5 TO 7 ROUNDING SHIFT
    // rshr(x, s) = ((2x) >>> s + 1) >>> 1 needs no separate rounding adder
    // ahead of the shifter and handles s = 0 without a special case.
    wire signed [48:0] twice_re = {acc_re, 1'b0};
    wire signed [48:0] twice_im = {acc_im, 1'b0};

    reg        valid6;
    reg [3:0]  op6;
    reg        real6;
    reg [8:0]  dst6;
    reg [2:0]  shift6;
    reg signed [48:0] coarse_re6, coarse_im6;

    always @(posedge clk or posedge rst)
        if (rst)
            valid6 <= 1'b0;
        else
            valid6 <= valid5;

    always @(posedge clk) begin
        op6        <= op5;
        real6      <= real5;
        dst6       <= dst5;
        shift6     <= shift5[2:0];
        coarse_re6 <= twice_re >>> {shift5[5:3], 3'b000};
        coarse_im6 <= twice_im >>> {shift5[5:3], 3'b000};
    end

    reg        valid7;
    reg [3:0]  op7;
    reg        real7;
    reg [8:0]  dst7;
    reg signed [48:0] fine_re7, fine_im7;

    always @(posedge clk or posedge rst)
        if (rst)
            valid7 <= 1'b0;
        else
            valid7 <= valid6;

    always @(posedge clk) begin
        op7      <= op6;
        real7    <= real6;
        dst7     <= dst6;
        fine_re7 <= coarse_re6 >>> shift6;
        fine_im7 <= coarse_im6 >>> shift6;
    end

    reg        valid8;
    reg [3:0]  op8;
    reg        real8;
    reg [8:0]  dst8;
    reg [48:0] round_re8, round_im8;

    wire signed [48:0] half_re7 = fine_re7 >>> 1;
    wire signed [48:0] half_im7 = fine_im7 >>> 1;

    always @(posedge clk or posedge rst)
        if (rst)
            valid8 <= 1'b0;
        else
            valid8 <= valid7;

    always @(posedge clk) begin
        op8       <= op7;
        real8     <= real7;
        dst8      <= dst7;
        round_re8 <= half_re7 + {48'd0, fine_re7[0]};
        round_im8 <= half_im7 + {48'd0, fine_im7[0]};
    end

    // STAGE 8 SATURATE AND PORT DATA
    reg        valid9;
    reg [3:0]  op9;
    reg [8:0]  dst9;
    reg [35:0] word_re9, word_im9;

    always @(posedge clk or posedge rst)
        if (rst)
            valid9 <= 1'b0;
        else
            valid9 <= valid8;

    reg [63:0] pinj_old9;

    always @(posedge clk) begin
        op9       <= op8;
        dst9      <= dst8;
        pinj_old9 <= port_q[63:0];
        case (op8)
            OP_STD: begin
                word_re9 <= sat36(round_re8);
                word_im9 <= real8 ? 36'd0 : sat36(round_im8);
            end
            OP_INJ: begin
                word_re9 <= {4'd0, sat32(round_re8)};
                word_im9 <= {4'd0, sat32(round_im8)};
            end
            OP_STZ: begin
                word_re9 <= 36'd0;
                word_im9 <= 36'd0;
            end
            default: begin
                word_re9 <= {18'd0, sat18(round_re8)};
                word_im9 <= {18'd0, sat18(round_im8)};
            end
        endcase
    end

    // STAGE 9 INJECTION SUM AND D NARROW
    wire [71:0] d_word9 = host_d_we ? host_d_data : {word_re9, word_im9};

    reg        inj10;
    reg [32:0] inj_re10, inj_im10;
    reg [44:0] pub10;
    reg [7:0]  inj_node10;              // bit 7 drops the INJ

    always @(posedge clk or posedge rst)
        if (rst) begin
            inj10   <= 1'b0;
            d_we10  <= 1'b0;
        end else begin
            inj10   <= valid9 && op9 == OP_INJ;
            d_we10  <= host_d_we || (valid9 && (op9 == OP_STD || op9 == OP_STZ));
        end

    always @(posedge clk) begin
        d_waddr10  <= host_d_we ? host_addr[7:0] : dst9[7:0];
        d_full10   <= d_word9;
        d_narrow10 <= host_d_we ? {narrow(host_d_data[71:53]), narrow(host_d_data[35:17])} :
                                  {narrow(word_re9[35:17]), narrow(word_im9[35:17])};
        inj_re10   <= {pinj_old9[63], pinj_old9[63:32]} + {word_re9[31], word_re9[31:0]};
        inj_im10   <= {pinj_old9[31], pinj_old9[31:0]} + {word_im9[31], word_im9[31:0]};
        pub10      <= {dst9, word_re9[17:0], word_im9[17:0]};
        inj_node10 <= dst9[7:0];
    end

    // STAGE 10 WRITE BACK
    wire [71:0] port_wdata =
        port_clear                     ? 72'd0 :
        inj10                          ? {8'd0, sat32_sum(inj_re10), sat32_sum(inj_im10)} :
                                         {27'd0, pub10};

    // INJ addresses are this engine's own nodes, the others are shared.
    wire       inj_drop     = port_inj_write && inj_node10[7];
    wire [8:0] engine_raddr = port_inj_read  ? {2'b00, dst7[6:0]} : port_raddr;
    wire [8:0] engine_waddr = port_inj_write ? {2'b00, inj_node10[6:0]} : port_waddr;

    engine_ram #(.WIDTH(72), .DEPTH_LOG2(9)) port_ram (
        .clk(clk), .we(port_we && !inj_drop), .waddr(engine_waddr), .wdata(port_wdata),
        .raddr(engine_raddr), .q(port_q));

endmodule
