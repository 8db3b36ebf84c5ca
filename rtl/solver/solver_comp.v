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
    output reg [2:0]  rd_pair,
    input             rd_valid,
    input      [71:0] rd_data,

    input             col_rd,
    input      [2:0]  col_position,
    output reg        x_valid,
    output reg [7:0]  x_col,
    output reg [35:0] x_data,
    output reg        x_drain,

    output reg        pole_valid,
    output reg [5:0]  pole_negative,
    output reg [5:0]  pole_zero
);

    localparam       HALF       = 768;
    localparam GROUND = 7'd127;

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
            running <= count != 7'd80;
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
    // Lane and pair of the twelve port nodes are worked out during the scan
    // after the tick, so the reads themselves need no divider.
    wire [2:0] read_position = scan[3:1];
    wire [6:0] read_node = scan[0] ? node_q[read_position] : node_p[read_position];
    reg  [3:0] port_lane [0:11];
    reg  [2:0] port_pair [0:11];
    reg        port_half [0:11];
    reg        port_ground [0:11];
    reg [3:0] return_index [0:4];
    reg       return_ground [0:4];
    reg       return_half [0:4];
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
            port_pair[scan_slot]   <= read_row[3:1];
            port_half[scan_slot]   <= read_row[0];
            port_ground[scan_slot] <= scan_ground;
        end
    end

    integer d;
    always @(posedge clk) begin
        rd_en            <= !rst && running && count < 7'd12;
        rd_lane          <= (count < 7'd12) ? port_lane[count[3:0]] : 4'd0;
        rd_pair          <= (count < 7'd12) ? port_pair[count[3:0]] : 3'd0;
        return_index[0]  <= count[3:0];
        return_ground[0] <= port_ground[count[3:0]];
        return_half[0]   <= port_half[count[3:0]];
        for (d = 1; d < 5; d = d + 1) begin
            return_index[d]  <= return_index[d-1];
            return_ground[d] <= return_ground[d-1];
            return_half[d]   <= return_half[d-1];
        end
    end

    reg [35:0] open_voltage [0:11];
    always @(posedge clk) begin
        if (rd_valid)
            open_voltage[return_index[4]] <= return_ground[4] ? 36'd0 :
                                             return_half[4] ? rd_data[71:36] : rd_data[35:0];
    end

    // PORT DIFFERENCES
    reg [35:0] port_voltage [0:5];
    integer p;
    always @(posedge clk) begin
        if (running && count == 7'd17)
            for (p = 0; p < 6; p = p + 1)
                port_voltage[p] <= {difference(open_voltage[2*p][35:18], open_voltage[2*p+1][35:18]),
                                    difference(open_voltage[2*p][17:0],  open_voltage[2*p+1][17:0])};
    end

    function [17:0] difference;
        input [17:0] a;
        input [17:0] b;
        reg   [18:0] full;
        begin
            full = {a[17], a} - {b[17], b};
            if (full[18] != full[17])
                difference = full[18] ? 18'h20000 : 18'h1FFFF;
            else
                difference = full[17:0];
        end
    endfunction

    // PORT MATRIX RAM
    reg        half;
    reg [10:0] pm_write_addr;
    reg        pm_write_en;
    reg [35:0] pm_write_data;
    reg [35:0] pm_mem [0:2*HALF-1];
    reg [10:0] pm_read_addr;
    reg [35:0] pm_q;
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
        pm_q <= pm_mem[pm_read_addr];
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
        end else if (running && count == 7'd17) begin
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
        end else if (running && count >= 7'd64 && count < 7'd70) begin
            issue_valid  <= 1'b1;
            issue_pole   <= 1'b1;
            issue_source <= count[2:0];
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

    // COMPLEX MULTIPLIER
    reg        valid_2, pole_2, first_2, last_2;
    reg [2:0]  source_2, target_2;
    reg        valid_3, pole_3, first_3, last_3;
    reg [2:0]  target_3;
    reg        valid_4, pole_4, first_4, last_4;
    reg [2:0]  target_4;
    reg        valid_5, pole_5, first_5, last_5;
    reg [2:0]  target_5;
    reg signed [17:0] mul_coef_re, mul_coef_im, mul_x_re, mul_x_im;
    reg signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;
    reg signed [36:0] prod_re, prod_im;
    reg [35:0] arc_current [0:5];
    always @(posedge clk) begin
        valid_2  <= !rst && issue_valid;
        pole_2   <= issue_pole;
        first_2  <= issue_first;
        last_2   <= issue_last;
        source_2 <= issue_source;
        target_2 <= issue_target;

        valid_3  <= !rst && valid_2;
        pole_3   <= pole_2;
        first_3  <= first_2;
        last_3   <= last_2;
        target_3 <= pole_2 ? source_2 : target_2;
        mul_coef_re <= pole_2 ? cosine_value : pm_q[35:18];
        mul_coef_im <= pole_2 ? sine_value : pm_q[17:0];
        mul_x_re    <= pole_2 ? arc_current[source_2][35:18] : port_voltage[source_2][35:18];
        mul_x_im    <= pole_2 ? arc_current[source_2][17:0] : port_voltage[source_2][17:0];

        valid_4  <= !rst && valid_3;
        pole_4   <= pole_3;
        first_4  <= first_3;
        last_4   <= last_3;
        target_4 <= target_3;
        prod_rr  <= mul_coef_re * mul_x_re;
        prod_ii  <= mul_coef_im * mul_x_im;
        prod_ri  <= mul_coef_re * mul_x_im;
        prod_ir  <= mul_coef_im * mul_x_re;

        valid_5  <= !rst && valid_4;
        pole_5   <= pole_4;
        first_5  <= first_4;
        last_5   <= last_4;
        target_5 <= target_4;
        prod_re  <= {prod_rr[35], prod_rr} - {prod_ii[35], prod_ii};
        prod_im  <= {prod_ri[35], prod_ri} + {prod_ir[35], prod_ir};
    end

    // ACCUMULATE
    reg signed [47:0] acc_re, acc_im;
    reg               acc_push;
    reg [2:0]         acc_target;
    always @(posedge clk) begin
        acc_push   <= !rst && valid_5 && !pole_5 && last_5;
        acc_target <= target_5;
        if (valid_5 && !pole_5) begin
            acc_re <= (first_5 ? 48'sd0 : acc_re) + {{11{prod_re[36]}}, prod_re};
            acc_im <= (first_5 ? 48'sd0 : acc_im) + {{11{prod_im[36]}}, prod_im};
        end
    end

    // POLE CURRENT SIGNS
    always @(posedge clk) begin
        if (rst) begin
            pole_valid    <= 1'b0;
            pole_negative <= 6'd0;
            pole_zero     <= 6'd0;
        end else begin
            pole_valid <= valid_5 && pole_5 && target_5 == 3'd5;
            if (valid_5 && pole_5) begin
                pole_negative[target_5] <= prod_re[36];
                pole_zero[target_5]     <= prod_re == 37'sd0;
            end
        end
    end

    // ARCING CURRENTS
    wire        arc_valid;
    wire [2:0]  arc_target;
    wire [35:0] arc_value;
    solver_round #(.WIDTH(48), .TAG(3)) arc_round (
        .clk      (clk),
        .rst      (rst),
        .in_valid (acc_push),
        .in_tag   (acc_target),
        .in_re    (acc_re),
        .in_im    (acc_im),
        .shift    (port_shift),
        .out_valid(arc_valid),
        .out_tag  (arc_target),
        .out_v    (arc_value)
    );

    integer a;
    always @(posedge clk) begin
        if (running && count == 7'd17) begin
            for (a = 0; a < 6; a = a + 1)
                arc_current[a] <= 36'd0;
        end else if (arc_valid) begin
            arc_current[arc_target] <= arc_value;
        end
    end

    // COMPENSATION COLUMNS
    // The broadcast leaves seven cycles after col_rd, the assembler's
    // latency, so the lanes see the same row alignment as in the solve.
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
        x_data  <= arc_current[column_position[5]];
        x_drain <= column_position[5] == 3'd5;
    end

endmodule
