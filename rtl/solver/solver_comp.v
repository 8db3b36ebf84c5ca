// Compensation of arcing breaker poles through the port matrix.
module solver_comp #(
    parameter NODES = 120
) (
    input             clk,
    input             rst,

    input             step_tick,
    input             bank_flip,
    input      [11:0] phase_index,
    input      [5:0]  arc_mask,
    input      [83:0] pole_nodes,   // position k: p in [14k+6:14k], q in [14k+13:14k+7]
    input      [4:0]  port_shift,
    input             start,

    input             pm_we,
    input      [9:0]  pm_addr,
    input      [35:0] pm_data,

    output reg        rd_en,
    output reg [3:0]  rd_lane,
    output reg [3:0]  rd_row,
    input             rd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [71:0] rd_data,      // W of one node in [63:0]
    /* verilator lint_on UNUSEDSIGNAL */

    input             col_rd,
    input      [2:0]  col_position,
    output reg        x_valid,
    output reg [7:0]  x_col,
    output reg [69:0] x_data,       // re [69:35], im [34:0]
    output reg        x_drain,

    output reg        pole_valid,
    output reg [5:0]  pole_negative,
    output reg [5:0]  pole_zero
);

    localparam HALF   = 768;
    localparam GROUND = 7'd127;

    // TIMELINE COUNTS
    // The last port read returns at count 16. A MAC issued at count i leaves
    // its arcing current at count i + 11, and a pole issue needs it at count
    // i + 2, so the pole products follow the last possible MAC at count 54.
    localparam PORTS_READY = 7'd17;
    localparam POLE_ISSUE  = 7'd62;
    localparam LAST_COUNT  = 7'd80;

    // ARCING SET
    // The block offset and the member list are worked out serially after the
    // tick, which is far ahead of the port voltages.
    reg [5:0]  set_mask;
    reg [5:0]  scan;
    reg        scanning;
    reg [9:0]  block_offset;
    reg [2:0]  members;
    reg [2:0]  member [0:5];
    always @(posedge clk) begin
        if (rst) begin
            scanning <= 1'b0;
            set_mask <= 6'd0;
        end else if (step_tick) begin
            set_mask     <= arc_mask;
            scan         <= 6'd0;
            scanning     <= 1'b1;
            block_offset <= 10'd0;
            members      <= 3'd0;
        end else if (scanning) begin
            scan <= scan + 6'd1;
            if (scan != 6'd0 && scan < set_mask)
                block_offset <= block_offset + square(ones(scan));
            if (scan < 6'd6 && set_mask[scan[2:0]]) begin
                member[members] <= scan[2:0];
                members         <= members + 3'd1;
            end
            if (scan == 6'd63)
                scanning <= 1'b0;
        end
    end

    function [2:0] ones;
        input [5:0] value;
        integer i;
        begin
            ones = 3'd0;
            for (i = 0; i < 6; i = i + 1)
                ones = ones + {2'd0, value[i]};
        end
    endfunction

    function [9:0] square;
        input [2:0] value;
        begin
            case (value)
                3'd1:    square = 10'd1;
                3'd2:    square = 10'd4;
                3'd3:    square = 10'd9;
                3'd4:    square = 10'd16;
                3'd5:    square = 10'd25;
                3'd6:    square = 10'd36;
                default: square = 10'd0;
            endcase
        end
    endfunction

    // TIMELINE
    reg [6:0] count;
    reg       running;
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            count   <= 7'd0;
        end else if (start) begin
            running <= 1'b1;
            count   <= 7'd0;
        end else if (running) begin
            count   <= count + 7'd1;
            running <= count != LAST_COUNT;
        end
    end

    // PORT VOLTAGE READS
    wire [6:0] node_p [0:7];
    wire [6:0] node_q [0:7];
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : pole_node
            assign node_p[g] = (g < 6) ? pole_nodes[14*(g%6)+6 -: 7] : 7'd127;
            assign node_q[g] = (g < 6) ? pole_nodes[14*(g%6)+13 -: 7] : 7'd127;
        end
    endgenerate
    // Lane and row of the twelve port nodes are worked out during the scan
    // after the tick, so the reads themselves need no divider.
    wire [2:0] read_position = scan[3:1];
    wire [6:0] read_node = scan[0] ? node_q[read_position] : node_p[read_position];
    reg  [3:0] port_lane [0:11];
    reg  [3:0] port_row [0:11];
    reg        port_ground [0:11];
    reg [3:0] return_index [0:4];
    reg       return_ground [0:4];
    reg [3:0] read_lane;
    reg [3:0] read_row;
    reg [6:0] scan_node;
    reg [3:0] scan_slot;
    reg       scan_go, scan_ground;
    integer   l;
    always @(*) begin
        read_lane = 4'd0;
        read_row  = scan_node[3:0];
        for (l = 1; l < 13; l = l + 1)
            if ({25'd0, scan_node} >= 10*l) begin
                read_lane = l[3:0];
                read_row  = scan_node[3:0] - l[3:0] * 4'd10;
            end
    end

    always @(posedge clk) begin
        scan_go     <= !rst && scanning && scan < 6'd12;
        scan_slot   <= scan[3:0];
        scan_node   <= read_node;
        scan_ground <= read_node == GROUND || !set_mask[read_position];
        if (scan_go) begin
            port_lane[scan_slot]   <= read_lane;
            port_row[scan_slot]    <= read_row;
            port_ground[scan_slot] <= scan_ground;
        end
    end

    integer d;
    always @(posedge clk) begin
        rd_en            <= !rst && running && count < 7'd12;
        rd_lane          <= (count < 7'd12) ? port_lane[count[3:0]] : 4'd0;
        rd_row           <= (count < 7'd12) ? port_row[count[3:0]] : 4'd0;
        return_index[0]  <= count[3:0];
        return_ground[0] <= port_ground[count[3:0]];
        for (d = 1; d < 5; d = d + 1) begin
            return_index[d]  <= return_index[d-1];
            return_ground[d] <= return_ground[d-1];
        end
    end

    // The lanes return W = sat32(rshr(acc, S)) of the node, re in bits 63:32.
    reg [63:0] open_voltage [0:11];
    always @(posedge clk) begin
        if (rd_valid)
            open_voltage[return_index[4]] <= return_ground[4] ? 64'd0 : rd_data[63:0];
    end

    // PORT DIFFERENCES
    reg [24:0] port_re [0:5];
    reg [24:0] port_im [0:5];
    integer p;
    always @(posedge clk) begin
        if (running && count == PORTS_READY)
            for (p = 0; p < 6; p = p + 1) begin
                port_re[p] <= difference(open_voltage[2*p][63:32], open_voltage[2*p+1][63:32]);
                port_im[p] <= difference(open_voltage[2*p][31:0],  open_voltage[2*p+1][31:0]);
            end
    end

    function [24:0] difference;
        input [31:0] a;
        input [31:0] b;
        reg   [32:0] full;
        begin
            full = {a[31], a} - {b[31], b};
            if (full[32:24] == {9{full[32]}})
                difference = full[24:0];
            else
                difference = full[32] ? 25'h1000000 : 25'h0FFFFFF;
        end
    endfunction

    // PORT MATRIX RAM
    // The EBR output is taken into a fabric register before the operand
    // multiplexer, because the unregistered output takes about 5 ns.
    reg        half;
    reg [10:0] pm_write_addr;
    reg        pm_write_en;
    reg [35:0] pm_write_data;
    reg [35:0] pm_mem [0:2*HALF-1];
    reg [10:0] pm_read_addr;
    reg [35:0] pm_q, pm_word;
    always @(posedge clk) begin
        if (rst)
            half <= 1'b0;
        else if (bank_flip)
            half <= ~half;
        pm_write_en   <= !rst && pm_we;
        pm_write_addr <= {1'b0, pm_addr} + (half ? 11'd0 : HALF[10:0]);
        pm_write_data <= pm_data;
        if (pm_write_en)
            pm_mem[pm_write_addr] <= pm_write_data;
        pm_q    <= pm_mem[pm_read_addr];
        pm_word <= pm_q;
    end

    // PRODUCT ISSUE
    // Rows of the set's block are issued back to back, then the six pole
    // currents A_k * (C + jS) reuse the same multiplier.
    reg        mac_active;
    reg [2:0]  mac_row, mac_column;
    reg [9:0]  mac_entry;
    reg        issue_valid, issue_pole, issue_first, issue_last;
    reg [2:0]  issue_source, issue_target;
    always @(posedge clk) begin
        issue_valid <= 1'b0;
        issue_pole  <= 1'b0;
        if (rst) begin
            mac_active <= 1'b0;
        end else if (running && count == PORTS_READY) begin
            mac_active <= members != 3'd0;
            mac_row    <= 3'd0;
            mac_column <= 3'd0;
            mac_entry  <= block_offset;
        end else if (mac_active) begin
            issue_valid  <= 1'b1;
            issue_source <= member[mac_column];
            issue_target <= member[mac_row];
            issue_first  <= mac_column == 3'd0;
            issue_last   <= mac_column == members - 3'd1;
            pm_read_addr <= {1'b0, mac_entry} + (half ? HALF[10:0] : 11'd0);
            mac_entry    <= mac_entry + 10'd1;
            if (mac_column == members - 3'd1) begin
                mac_column <= 3'd0;
                mac_row    <= mac_row + 3'd1;
                mac_active <= mac_row != members - 3'd1;
            end else begin
                mac_column <= mac_column + 3'd1;
            end
        end else if (running && count >= POLE_ISSUE && count < POLE_ISSUE + 7'd6) begin
            issue_valid  <= 1'b1;
            issue_pole   <= 1'b1;
            issue_source <= count[2:0] - POLE_ISSUE[2:0];
        end
    end

    // PHASE ROTATION
    wire [11:0] sine_index = phase_index;
    wire [11:0] cosine_index = sine_index + 12'd1024;
    wire [11:0] rom_index = (count == 7'd0) ? sine_index : cosine_index;
    wire [9:0]  rom_addr = rom_index[10] ? ~rom_index[9:0] : rom_index[9:0];
    wire [17:0] rom_data;
    reg         rom_sign;
    reg  [17:0] sine_value, cosine_value;
    solver_sine sine_rom (
        .clk (clk),
        .addr(rom_addr),
        .data(rom_data)
    );
    always @(posedge clk) begin
        rom_sign <= rom_index[11];
        if (running && count == 7'd1)
            sine_value <= rom_sign ? -rom_data : rom_data;
        if (running && count == 7'd2)
            cosine_value <= rom_sign ? -rom_data : rom_data;
    end

    // OPERAND SELECT
    // The pole products take (C, S) as the coefficient and A as X, so the
    // real part of the product is the pole current.
    reg [2:0]  valid_d, pole_d, first_d, last_d;
    reg [2:0]  source_d [0:1];
    reg [2:0]  target_d [0:2];
    reg [34:0] arc_re [0:5];
    reg [34:0] arc_im [0:5];
    reg signed [17:0] mul_coef_re, mul_coef_im;
    reg signed [17:0] mul_xh_re, mul_xl_re, mul_xh_im, mul_xl_im;
    reg [34:0] operand_re, operand_im;
    always @(*) begin
        operand_re = pole_d[1] ? arc_re[source_d[1]] :
                     {{10{port_re[source_d[1]][24]}}, port_re[source_d[1]]};
        operand_im = pole_d[1] ? arc_im[source_d[1]] :
                     {{10{port_im[source_d[1]][24]}}, port_im[source_d[1]]};
    end
    always @(posedge clk) begin
        valid_d     <= rst ? 3'd0 : {valid_d[1:0], issue_valid};
        pole_d      <= {pole_d[1:0], issue_pole};
        first_d     <= {first_d[1:0], issue_first};
        last_d      <= {last_d[1:0], issue_last};
        source_d[0] <= issue_source;
        source_d[1] <= source_d[0];
        target_d[0] <= issue_pole ? issue_source : issue_target;
        target_d[1] <= target_d[0];
        target_d[2] <= target_d[1];

        mul_coef_re <= pole_d[1] ? cosine_value : pm_word[35:18];
        mul_coef_im <= pole_d[1] ? sine_value : pm_word[17:0];
        mul_xh_re   <= operand_re[34:17];
        mul_xl_re   <= {1'b0, operand_re[16:0]};
        mul_xh_im   <= operand_im[34:17];
        mul_xl_im   <= {1'b0, operand_im[16:0]};
    end

    // COMPLEX MULTIPLIER
    reg [2:0]  valid_m, pole_m, first_m, last_m;
    reg [2:0]  target_m [0:2];
    reg signed [35:0] prod_rr_h, prod_rr_l, prod_ii_h, prod_ii_l;
    reg signed [35:0] prod_ri_h, prod_ri_l, prod_ir_h, prod_ir_l;
    reg signed [36:0] part_re_h, part_re_l, part_im_h, part_im_l;
    reg signed [53:0] prod_re;
    // The imaginary part is used only by the port products, which fit 48 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [53:0] prod_im;
    /* verilator lint_on UNUSEDSIGNAL */
    integer t;
    always @(posedge clk) begin
        valid_m     <= rst ? 3'd0 : {valid_m[1:0], valid_d[2]};
        pole_m      <= {pole_m[1:0], pole_d[2]};
        first_m     <= {first_m[1:0], first_d[2]};
        last_m      <= {last_m[1:0], last_d[2]};
        target_m[0] <= target_d[2];
        for (t = 1; t < 3; t = t + 1)
            target_m[t] <= target_m[t-1];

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

        prod_re <= {part_re_h, 17'd0} + {{17{part_re_l[36]}}, part_re_l};
        prod_im <= {part_im_h, 17'd0} + {{17{part_im_l[36]}}, part_im_l};
    end

    // ACCUMULATE
    // A port product is at most 43 bits and six of them 46, so 48 bits hold
    // the exact sum.
    reg signed [47:0] acc_re, acc_im;
    reg               acc_push;
    reg [2:0]         acc_target;
    always @(posedge clk) begin
        acc_push   <= !rst && valid_m[2] && !pole_m[2] && last_m[2];
        acc_target <= target_m[2];
        if (valid_m[2] && !pole_m[2]) begin
            acc_re <= (first_m[2] ? 48'sd0 : acc_re) + prod_re[47:0];
            acc_im <= (first_m[2] ? 48'sd0 : acc_im) + prod_im[47:0];
        end
    end

    // POLE CURRENT SIGNS
    // The sign is taken from the full 54-bit pole current.
    always @(posedge clk) begin
        if (rst) begin
            pole_valid    <= 1'b0;
            pole_negative <= 6'd0;
            pole_zero     <= 6'd0;
        end else begin
            pole_valid <= valid_m[2] && pole_m[2] && target_m[2] == 3'd5;
            if (valid_m[2] && pole_m[2]) begin
                pole_negative[target_m[2]] <= prod_re[53];
                pole_zero[target_m[2]]     <= prod_re == 54'sd0;
            end
        end
    end

    // ARCING CURRENTS
    wire        arc_valid;
    wire [2:0]  arc_target;
    wire [34:0] arc_value_re, arc_value_im;
    solver_round #(.WIDTH(48), .OUT(35), .SHIFT(5), .TAG(3)) arc_round (
        .clk      (clk),
        .rst      (rst),
        .in_valid (acc_push),
        .in_tag   (acc_target),
        .in_re    (acc_re),
        .in_im    (acc_im),
        .shift    (port_shift),
        .out_valid(arc_valid),
        .out_tag  (arc_target),
        .out_re   (arc_value_re),
        .out_im   (arc_value_im)
    );

    integer a;
    always @(posedge clk) begin
        if (running && count == PORTS_READY) begin
            for (a = 0; a < 6; a = a + 1) begin
                arc_re[a] <= 35'd0;
                arc_im[a] <= 35'd0;
            end
        end else if (arc_valid) begin
            arc_re[arc_target] <= arc_value_re;
            arc_im[arc_target] <= arc_value_im;
        end
    end

    // COMPENSATION COLUMNS
    // The broadcast leaves seven cycles after col_rd, the assembler's
    // latency, so the lanes see the same row alignment as in the solve.
    // Column k is sent before the arcing currents of later positions are
    // done, which the issue order allows.
    reg [5:0] column_valid;
    reg [2:0] column_position [0:5];
    integer c;
    always @(posedge clk) begin
        column_valid       <= rst ? 6'd0 : {column_valid[4:0], col_rd};
        column_position[0] <= col_position;
        for (c = 1; c < 6; c = c + 1)
            column_position[c] <= column_position[c-1];
        x_valid <= !rst && column_valid[5];
        x_col   <= NODES[7:0] + {5'd0, column_position[5]};
        x_data  <= {arc_re[column_position[5]], arc_im[column_position[5]]};
        x_drain <= column_position[5] == 3'd5;
    end

endmodule
