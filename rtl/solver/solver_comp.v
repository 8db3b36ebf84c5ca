// Compensation of arcing breaker poles through the port matrix.
module solver_comp #(
    parameter NODES  = 120,
    parameter COMMIT = 1776         // step cycle of the tail table update
) (
    input             clk,
    input             rst,

    input             step_tick,
    input      [10:0] step_cycle,
    input             bank_flip,
    input      [11:0] phase_index,
    input      [31:0] step_phase,
    input      [31:0] phase_step,
    input      [5:0]  arc_mask,     // of the next step
    input      [5:0]  arc_set,      // of the present step
    input      [83:0] pole_nodes,   // position k: p in [14k+6:14k], q in [14k+13:14k+7]
    input      [11:0] pole_tails,   // position k: tail at p in bit 2k, at q in bit 2k+1
    input      [5:0]  port_shift,
    input             start,

    input      [5:0]  tail_start,   // positions whose pole interrupts in this step
    input             tail_clear,
    input      [6:0]  tail_addr,
    output reg [75:0] tail_data,    // re [75:38], im [37:0], two cycles after tail_addr
    output reg [5:0]  tail_running,
    output reg [5:0]  tail_ended,

    input             pm_we,
    input      [10:0] pm_addr,     // Wh of entry e at 2e, Wl at 2e + 1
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
    // its arcing current at count i + 12, so the last possible MAC (count 54)
    // leaves A at 66, and position k, member k or lower, has A by 36 + 6k.
    // The pole products read A two counts after their issue, at 57 + 2k.
    localparam PORTS_READY = 7'd17;
    localparam LAST_COUNT  = 7'd112;
    localparam LAST_EARLY  = 6'd40;

    // ROTATION PRODUCT KINDS
    // Every rotation product is a pair of passes, the coefficient's upper
    // part first, and leaves rshr(x, 33) of the exact 71-bit sum ten counts
    // after its first pass. The operands are scaled so that 33 is the shift
    // of every kind, and F + rshr(y, 27) is taken as rshr(y + F * 2^27, 27).
    localparam OFFSET  = 3'd0;      // d = rshr(v * 102944, 17)
    localparam SQUARE  = 3'd1;      // e = rshr(d * d, 28)
    localparam CORRECT = 3'd2;      // R = rshr(F * (2^27 - e + jd), 27)
    localparam POLE    = 3'd3;      // i + jq = A * R(theta_n)
    localparam WINDOW  = 3'd4;      // t = rshr(Q * G, 24)
    localparam FADE    = 3'd6;      // a = rshr(I * H, 24)
    localparam TURN    = 3'd5;      // T_im + j T_re = (t + ja) * R(theta_(n+1))

    // ARCING SET
    // The block offset and the member list are worked out serially after the
    // tick, which is far ahead of the port voltages. The tests on each scan
    // value are registered before the sums.
    reg [5:0]  scan;
    reg        scanning;
    reg        scan_valid, scan_member;
    reg [2:0]  scan_position;
    reg [5:0]  scan_square;
    reg [9:0]  block_offset;
    reg [2:0]  members;
    reg [2:0]  member [0:5];
    always @(posedge clk) begin
        if (rst) begin
            scanning <= 1'b0;
        end else if (step_tick) begin
            scan     <= 6'd0;
            scanning <= 1'b1;
        end else if (scanning) begin
            scan <= scan + 6'd1;
            if (scan == 6'd63)
                scanning <= 1'b0;
        end

        scan_valid    <= !rst && !step_tick && scanning;
        scan_member   <= scan < 6'd6 && arc_set[scan[2:0]];
        scan_position <= scan[2:0];
        scan_square   <= (scan != 6'd0 && scan < arc_set) ? square(ones(scan)) : 6'd0;
        if (step_tick) begin
            block_offset <= 10'd0;
            members      <= 3'd0;
        end else if (scan_valid) begin
            block_offset <= block_offset + {4'd0, scan_square};
            if (scan_member) begin
                member[members] <= scan_position;
                members         <= members + 3'd1;
            end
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

    function [5:0] square;
        input [2:0] value;
        begin
            case (value)
                3'd1:    square = 6'd1;
                3'd2:    square = 6'd4;
                3'd3:    square = 6'd9;
                3'd4:    square = 6'd16;
                3'd5:    square = 6'd25;
                3'd6:    square = 6'd36;
                default: square = 6'd0;
            endcase
        end
    endfunction

    // TIMELINE
    // ports_ready is high at count PORTS_READY. It is decoded a count ahead,
    // because the compare fanned out to the port, issue and arcing-current
    // registers was the unit's worst path.
    reg [6:0] count;
    reg       running;
    reg       ports_ready;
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
        ports_ready <= !rst && !start && running && count == PORTS_READY - 7'd1;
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
    // after the tick, so the reads themselves need no divider. The node is
    // compared with each multiple of ten as it is registered, and the lane
    // follows from the last multiple that it reaches.
    wire [2:0] read_position = scan[3:1];
    wire [6:0] read_node = scan[0] ? node_q[read_position] : node_p[read_position];
    reg  [3:0] port_lane [0:11];
    reg  [3:0] port_row [0:11];
    reg        port_ground [0:11];
    reg [3:0] return_index [0:4];
    reg       return_ground [0:4];
    reg [3:0] read_lane;
    reg [3:0] read_row;
    reg [3:0] scan_low;             // node bits 3:0
    reg [12:1] scan_tens;           // bit l: node at least 10 l
    reg [12:0] tens_last;
    reg [3:0] scan_slot;
    reg       scan_go, scan_ground;
    integer   l, ten;
    always @(*) begin
        tens_last = {scan_tens, 1'b1} & ~{1'b0, scan_tens};
        read_lane = 4'd0;
        read_row  = 4'd0;
        for (l = 0; l < 13; l = l + 1) begin
            read_lane = read_lane | ({4{tens_last[l]}} & l[3:0]);
            read_row  = read_row | ({4{tens_last[l]}} & (scan_low - l[3:0] * 4'd10));
        end
    end

    always @(posedge clk) begin
        scan_go     <= !rst && scanning && scan < 6'd12;
        scan_slot   <= scan[3:0];
        scan_low    <= read_node[3:0];
        scan_ground <= read_node == GROUND || !arc_set[read_position];
        for (ten = 1; ten < 13; ten = ten + 1)
            scan_tens[ten] <= {25'd0, read_node} >= 10 * ten;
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
        if (ports_ready)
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
    // Wh and Wl of an entry are kept at the same address of two memories,
    // each three blocks of 512 entries, so one read gives the whole entry.
    // Each EBR output is taken into a fabric register of its own, and the
    // block is selected behind it, because the unregistered output takes
    // about 5 ns.
    reg        half;
    reg [10:0] pm_write_addr;
    reg        pm_write_en, pm_write_low;
    reg [35:0] pm_write_data;
    reg [10:0] pm_read_addr;
    reg [1:0]  pm_q_block, pm_word_block;
    wire [71:0] pm_block_word [0:2];
    always @(posedge clk) begin
        if (rst)
            half <= 1'b0;
        else if (bank_flip)
            half <= ~half;
        pm_write_en   <= !rst && pm_we;
        pm_write_low  <= pm_addr[0];
        pm_write_addr <= {1'b0, pm_addr[10:1]} + (half ? 11'd0 : HALF[10:0]);
        pm_write_data <= pm_data;
        pm_q_block    <= pm_read_addr[10:9];
        pm_word_block <= pm_q_block;
    end

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : pm_block
            reg [35:0] high [0:511];
            reg [35:0] low [0:511];
            reg [71:0] q, word;
            always @(posedge clk) begin
                if (pm_write_en && !pm_write_low && pm_write_addr[10:9] == b)
                    high[pm_write_addr[8:0]] <= pm_write_data;
                if (pm_write_en && pm_write_low && pm_write_addr[10:9] == b)
                    low[pm_write_addr[8:0]] <= pm_write_data;
                q    <= {high[pm_read_addr[8:0]], low[pm_read_addr[8:0]]};
                word <= q;
            end
            assign pm_block_word[b] = word;
        end
    endgenerate
    // Bits 35 and 17 of a Wl entry are 0 and are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] pm_word = pm_word_block[1] ? pm_block_word[2] :
                          pm_word_block[0] ? pm_block_word[1] : pm_block_word[0];
    /* verilator lint_on UNUSEDSIGNAL */

    // EARLY TIMELINE
    // The fine rotations of theta_n and theta_(n+1) are formed from the
    // tick, while the multiplier is idle during the solve.
    reg [5:0] early;
    reg       early_running;
    always @(posedge clk) begin
        if (rst) begin
            early_running <= 1'b0;
            early         <= 6'd0;
        end else if (step_tick) begin
            early_running <= 1'b1;
            early         <= 6'd0;
        end else if (early_running) begin
            early         <= early + 6'd1;
            early_running <= early != LAST_EARLY;
        end
    end

    // ROTATION ISSUE
    // Pair p of a kind goes out at two consecutive counts, p selecting the
    // rotation (0 for theta_n) or the position. The kind is decoded one count
    // ahead and registered, which keeps the count compares off the issue path.
    reg       rotation_go;
    reg [2:0] rotation_kind;
    reg [3:0] rotation_pass;
    wire      early_ahead = !rst && !step_tick && early_running;
    wire      count_ahead = !rst && !start && running;
    always @(posedge clk) begin
        rotation_go   <= 1'b1;
        rotation_kind <= OFFSET;
        rotation_pass <= early[3:0] - 4'd2;
        if (early_ahead && early >= 6'd2 && early < 6'd6) begin
            rotation_kind <= OFFSET;
        end else if (early_ahead && early >= 6'd12 && early < 6'd16) begin
            rotation_kind <= SQUARE;
            rotation_pass <= early[3:0] - 4'd12;
        end else if (early_ahead && early >= 6'd22 && early < 6'd26) begin
            rotation_kind <= CORRECT;
            rotation_pass <= early[3:0] - 4'd6;
        end else if (count_ahead && count >= 7'd53 && count < 7'd65) begin
            rotation_kind <= POLE;
            rotation_pass <= count[3:0] - 4'd5;
        end else if (count_ahead && count >= 7'd65 && count < 7'd77) begin
            rotation_kind <= WINDOW;
            rotation_pass <= count[3:0] - 4'd1;
        end else if (count_ahead && count >= 7'd77 && count < 7'd89) begin
            rotation_kind <= FADE;
            rotation_pass <= count[3:0] - 4'd13;
        end else if (count_ahead && count >= 7'd89 && count < 7'd101) begin
            rotation_kind <= TURN;
            rotation_pass <= count[3:0] - 4'd9;
        end else begin
            rotation_go <= 1'b0;
        end
    end

    // PRODUCT ISSUE
    // Rows of the set's block are issued back to back, then the rotation
    // products reuse the same multiplier.
    reg        mac_active;
    reg [2:0]  mac_row, mac_column;
    reg [9:0]  mac_entry;
    reg        issue_valid, issue_rotation, issue_high, issue_first, issue_last;
    reg [2:0]  issue_source, issue_target, issue_kind;
    always @(posedge clk) begin
        issue_valid    <= 1'b0;
        issue_rotation <= 1'b0;
        if (rst) begin
            mac_active <= 1'b0;
        end else if (ports_ready) begin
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
        end else if (rotation_go) begin
            issue_valid    <= 1'b1;
            issue_rotation <= 1'b1;
            issue_kind     <= rotation_kind;
            issue_high     <= !rotation_pass[0];
            issue_source   <= rotation_pass[3:1];
        end
    end

    // TAIL SETUP
    // A position without a running tail takes its pole's nodes and flags,
    // so that a tail keeps them while the pole set changes. d counts the
    // steps since the zero, 1 in the first step of a tail.
    reg  [31:3] next_phase;
    // The three lowest bits of a phase take no part in the rotation.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] phase_sum = step_phase + phase_step;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [6:0]  tail_p [0:5];
    reg  [6:0]  tail_q [0:5];
    reg  [1:0]  tail_flags [0:5];
    reg  [7:0]  tail_age [0:5];
    reg  [7:0]  age_next [0:5];
    integer h, n;
    always @(*)
        for (n = 0; n < 6; n = n + 1)
            age_next[n] = tail_running[n] ? tail_age[n] + 8'd1 : 8'd1;
    always @(posedge clk) begin
        if (step_tick)
            next_phase <= phase_sum[31:3];
        if (start) begin
            for (h = 0; h < 6; h = h + 1)
                if (!tail_running[h]) begin
                    tail_p[h]     <= pole_nodes[14*h +: 7];
                    tail_q[h]     <= pole_nodes[14*h+7 +: 7];
                    tail_flags[h] <= pole_tails[2*h +: 2];
                end
        end
        if (step_tick)
            for (h = 0; h < 6; h = h + 1)
                tail_age[h] <= age_next[h];
    end

    // FINE TABLE
    // Early counts 0 to 3 read the sine and cosine entries of theta_n and
    // theta_(n+1), with the quadrant rule of the 18-bit table. The EBR
    // output is registered before the sign is applied, because the
    // unregistered output and the 35-bit negation missed 100 MHz.
    wire [11:0] fine_base  = early[1] ? next_phase[31:20] : phase_index;
    wire [11:0] fine_index = {fine_base[11:10] + {1'b0, early[0]}, fine_base[9:0]};
    wire [32:0] fine_data;
    reg  [32:0] fine_q;
    reg  [1:0]  fine_sign;
    reg  [34:0] fine_sine [0:1];
    reg  [34:0] fine_cosine [0:1];
    wire [34:0] fine_value = fine_sign[1] ? -{2'b00, fine_q} : {2'b00, fine_q};
    always @(posedge clk) begin
        fine_sign <= {fine_sign[0], fine_index[11]};
        fine_q    <= fine_data;
        if (early_running && early >= 6'd2 && early < 6'd6) begin
            if (early[0])
                fine_cosine[early[2]] <= fine_value;
            else
                fine_sine[early[2]] <= fine_value;
        end
    end

    // WINDOWS
    // G_d = 2^24 - 768 d^2 + 2 d^3 for d = 1 to 255 is read for each
    // position at early counts 5 to 10, and entry 0 is never used. H_d is
    // 2^23 for d = 1 and 0 after, so one flag a position gives it.
    reg [23:0] window_rom [0:255];
    reg [23:0] window_q;
    reg [23:0] tail_gain [0:7];
    reg        fade_q;
    reg        fade_first [0:7];
    integer    entry;
    /* verilator lint_off UNUSEDSIGNAL */
    integer    window_value;
    /* verilator lint_on UNUSEDSIGNAL */
    initial begin
        window_rom[0] = 24'd0;
        for (entry = 1; entry < 256; entry = entry + 1) begin
            window_value      = 16777216 - 768 * entry * entry + 2 * entry * entry * entry;
            window_rom[entry] = window_value[23:0];
        end
    end
    wire [2:0] window_slot = early[2:0] - 3'd6;
    wire [7:0] window_age = age_next[early[2:0] - 3'd5];
    always @(posedge clk) begin
        window_q <= window_rom[window_age];
        fade_q   <= window_age == 8'd1;
        if (early_running && early >= 6'd6 && early < 6'd12) begin
            tail_gain[window_slot]  <= window_q;
            fade_first[window_slot] <= fade_q;
        end
    end

    solver_sine sine_rom (
        .clk (clk),
        .addr(fine_index[10] ? ~fine_index[9:0] : fine_index[9:0]),
        .data(fine_data)
    );

    // OPERAND SELECT
    // A pole product takes R(theta_n) as the coefficient and A as X, so its
    // parts are the pole current and the quadrature current. The rotation
    // operands are picked one cycle ahead, with the upper or lower part of
    // the coefficient (c >>> 17, or c[16:0]).
    reg [2:0]  valid_d, rotation_d, high_d, first_d, last_d;
    reg [1:0]  pole_d;
    reg [2:0]  kind_d [0:2];
    reg [2:0]  source_d [0:1];
    reg [2:0]  target_d [0:2];
    reg [34:0] arc_re [0:5];
    reg [34:0] arc_im [0:5];
    reg [34:0] quadrature_operand [0:15]; // Q of position k at k, t at 8 + k
    reg [34:0] real_operand [0:15];       // I of position k at k, a at 8 + k
    reg [17:0] rotation_offset [0:1]; // d of each rotation
    reg [6:0]  rotation_square [0:1]; // e
    reg [34:0] rotation_re [0:1];   // Rc
    reg [34:0] rotation_im [0:1];   // Rs
    reg [34:0] rotation_x_re, rotation_x_im, rotation_x_reg_re, rotation_x_reg_im;
    reg [17:0] rotation_coef_re, rotation_coef_im;
    reg [34:0] operand_re, operand_im;
    reg [34:0] whole_re, whole_im;
    wire       pick = source_d[0][0];
    wire [17:0] pick_offset = rotation_offset[pick];
    wire [34:0] theta_offset = {{17{pick_offset[17]}}, pick_offset};
    wire [16:0] pick_phase = pick ? next_phase[19:3] : step_phase[19:3];
    wire [3:0]  operand_address = {kind_d[0] == TURN, source_d[0]};
    wire [34:0] quadrature_read = quadrature_operand[operand_address];
    wire [34:0] real_read = real_operand[operand_address];
    always @(*) begin
        whole_re  = 35'd102944;
        whole_im  = 35'd0;
        rotation_x_re = 35'd0;
        rotation_x_im = 35'd0;
        case (kind_d[0])
            OFFSET: rotation_x_re = {{2{~pick_phase[16]}}, pick_phase[15:0], 1'b1, 16'd0};
            SQUARE: begin
                whole_re  = theta_offset;
                rotation_x_re = {theta_offset[29:0], 5'd0};
            end
            CORRECT: begin
                whole_re  = 35'h200000000 - {22'd0, rotation_square[pick], 6'd0};
                whole_im  = {theta_offset[28:0], 6'd0};
                rotation_x_re = fine_cosine[pick];
                rotation_x_im = fine_sine[pick];
            end
            POLE: begin
                whole_re = rotation_re[0];
                whole_im = rotation_im[0];
            end
            WINDOW: begin
                whole_re  = {2'd0, tail_gain[source_d[0]], 9'd0};
                rotation_x_re = quadrature_read;
            end
            FADE: begin
                whole_re  = {2'd0, fade_first[source_d[0]], 32'd0};
                rotation_x_re = real_read;
            end
            default: begin
                whole_re  = rotation_re[1];
                whole_im  = rotation_im[1];
                rotation_x_re = quadrature_read;
                rotation_x_im = real_read;
            end
        endcase
        operand_re = pole_d[1] ? arc_re[source_d[1]] :
                     rotation_d[1] ? rotation_x_reg_re :
                     {{10{port_re[source_d[1]][24]}}, port_re[source_d[1]]};
        operand_im = pole_d[1] ? arc_im[source_d[1]] :
                     rotation_d[1] ? rotation_x_reg_im :
                     {{10{port_im[source_d[1]][24]}}, port_im[source_d[1]]};
    end
    always @(posedge clk) begin
        valid_d     <= rst ? 3'd0 : {valid_d[1:0], issue_valid};
        rotation_d  <= {rotation_d[1:0], issue_rotation};
        pole_d      <= {pole_d[0], issue_rotation && issue_kind == POLE};
        high_d      <= {high_d[1:0], issue_high};
        kind_d[0]   <= issue_kind;
        kind_d[1]   <= kind_d[0];
        kind_d[2]   <= kind_d[1];
        first_d     <= {first_d[1:0], issue_first};
        last_d      <= {last_d[1:0], issue_last};
        source_d[0] <= issue_source;
        source_d[1] <= source_d[0];
        target_d[0] <= issue_rotation ? issue_source : issue_target;
        target_d[1] <= target_d[0];
        target_d[2] <= target_d[1];

        rotation_x_reg_re <= rotation_x_re;
        rotation_x_reg_im <= rotation_x_im;
        rotation_coef_re  <= high_d[0] ? whole_re[34:17] : {1'b0, whole_re[16:0]};
        rotation_coef_im  <= high_d[0] ? whole_im[34:17] : {1'b0, whole_im[16:0]};
    end

    // MULTIPLIER OPERANDS
    // The coefficients are Wh (or a rotation coefficient) and Wl, and X is
    // split as Xh * 2^17 + Xl with Xl zero-extended.
    reg [17:0] mul_coef [0:3];      // Wh re, Wh im, Wl re, Wl im
    reg [17:0] mul_x [0:3];         // Xh re, Xl re, Xh im, Xl im
    always @(posedge clk) begin
        mul_coef[0] <= rotation_d[1] ? rotation_coef_re : pm_word[71:54];
        mul_coef[1] <= rotation_d[1] ? rotation_coef_im : pm_word[53:36];
        mul_coef[2] <= {1'b0, pm_word[34:18]};
        mul_coef[3] <= {1'b0, pm_word[16:0]};
        mul_x[0]    <= operand_re[34:17];
        mul_x[1]    <= {1'b0, operand_re[16:0]};
        mul_x[2]    <= operand_im[34:17];
        mul_x[3]    <= {1'b0, operand_im[16:0]};
    end

    // MULTIPLIERS
    // Product m takes coefficient m / 4 and X part m % 4. The product
    // register is the MULT18X18D's own output register, because these
    // multipliers can be placed far from the unit's logic and the multiplier
    // delay must not share a cycle with the route back to the adders.
    wire [35:0] product [0:15];
    genvar m;
    generate
        for (m = 0; m < 16; m = m + 1) begin : mult
            wire [17:0] coef = mul_coef[m / 4];
            wire [17:0] x = mul_x[m % 4];
            wire [35:0] result;
`ifdef SYNTHESIS
            MULT18X18D #(
                .REG_INPUTA_CLK("NONE"), .REG_INPUTB_CLK("NONE"), .REG_INPUTC_CLK("NONE"),
                .REG_PIPELINE_CLK("NONE"),
                .REG_OUTPUT_CLK("CLK0"), .REG_OUTPUT_CE("CE0"), .REG_OUTPUT_RST("RST0"),
                .CLK0_DIV("ENABLED"), .SOURCEB_MODE("B_SHIFT"), .MULT_BYPASS("DISABLED"),
                .RESETMODE("SYNC"), .GSR("DISABLED")
            ) multiplier (
                .A17(coef[17]), .A16(coef[16]), .A15(coef[15]), .A14(coef[14]), .A13(coef[13]), .A12(coef[12]),
                .A11(coef[11]), .A10(coef[10]), .A9(coef[9]), .A8(coef[8]), .A7(coef[7]), .A6(coef[6]),
                .A5(coef[5]), .A4(coef[4]), .A3(coef[3]), .A2(coef[2]), .A1(coef[1]), .A0(coef[0]),
                .B17(x[17]), .B16(x[16]), .B15(x[15]), .B14(x[14]), .B13(x[13]), .B12(x[12]),
                .B11(x[11]), .B10(x[10]), .B9(x[9]), .B8(x[8]), .B7(x[7]), .B6(x[6]),
                .B5(x[5]), .B4(x[4]), .B3(x[3]), .B2(x[2]), .B1(x[1]), .B0(x[0]),
                .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0),
                .C11(1'b0), .C10(1'b0), .C9(1'b0), .C8(1'b0), .C7(1'b0), .C6(1'b0),
                .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
                .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
                .CLK0(clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
                .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
                .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
                .P35(result[35]), .P34(result[34]), .P33(result[33]), .P32(result[32]), .P31(result[31]),
                .P30(result[30]), .P29(result[29]), .P28(result[28]), .P27(result[27]), .P26(result[26]),
                .P25(result[25]), .P24(result[24]), .P23(result[23]), .P22(result[22]), .P21(result[21]),
                .P20(result[20]), .P19(result[19]), .P18(result[18]), .P17(result[17]), .P16(result[16]),
                .P15(result[15]), .P14(result[14]), .P13(result[13]), .P12(result[12]), .P11(result[11]),
                .P10(result[10]), .P9(result[9]), .P8(result[8]), .P7(result[7]), .P6(result[6]),
                .P5(result[5]), .P4(result[4]), .P3(result[3]), .P2(result[2]), .P1(result[1]),
                .P0(result[0])
            );
`else
            reg signed [35:0] result_reg;
            always @(posedge clk)
                result_reg <= $signed(coef) * $signed(x);
            assign result = result_reg;
`endif
            assign product[m] = result;
        end
    endgenerate

    // COMPLEX MULTIPLIER
    // The second bank takes Wl of a port-matrix entry beside Wh in the
    // first, so a port product needs one pass. Its results are not used by
    // the rotation products.
    reg [2:0]  valid_m, rotation_m, high_m, first_m, last_m;
    reg [2:0]  kind_m [0:2];
    reg [2:0]  target_m [0:2];
    wire signed [35:0] prod_rr_h = product[0];
    wire signed [35:0] prod_rr_l = product[1];
    wire signed [35:0] prod_ri_h = product[2];
    wire signed [35:0] prod_ri_l = product[3];
    wire signed [35:0] prod_ir_h = product[4];
    wire signed [35:0] prod_ir_l = product[5];
    wire signed [35:0] prod_ii_h = product[6];
    wire signed [35:0] prod_ii_l = product[7];
    wire signed [35:0] low_rr_h  = product[8];
    wire signed [35:0] low_rr_l  = product[9];
    wire signed [35:0] low_ri_h  = product[10];
    wire signed [35:0] low_ri_l  = product[11];
    wire signed [35:0] low_ir_h  = product[12];
    wire signed [35:0] low_ir_l  = product[13];
    wire signed [35:0] low_ii_h  = product[14];
    wire signed [35:0] low_ii_l  = product[15];
    reg signed [36:0] part_re_h, part_re_l, part_im_h, part_im_l;
    reg signed [53:0] prod_re, prod_im;
    reg signed [36:0] low_re_h, low_re_l, low_im_h, low_im_l;
    reg signed [53:0] low_re, low_im;
    integer t;
    always @(posedge clk) begin
        valid_m     <= rst ? 3'd0 : {valid_m[1:0], valid_d[2]};
        rotation_m  <= {rotation_m[1:0], rotation_d[2]};
        high_m      <= {high_m[1:0], high_d[2]};
        kind_m[0]   <= kind_d[2];
        kind_m[1]   <= kind_m[0];
        kind_m[2]   <= kind_m[1];
        first_m     <= {first_m[1:0], first_d[2]};
        last_m      <= {last_m[1:0], last_d[2]};
        target_m[0] <= target_d[2];
        for (t = 1; t < 3; t = t + 1)
            target_m[t] <= target_m[t-1];

        part_re_h <= {prod_rr_h[35], prod_rr_h} - {prod_ii_h[35], prod_ii_h};
        part_re_l <= {prod_rr_l[35], prod_rr_l} - {prod_ii_l[35], prod_ii_l};
        part_im_h <= {prod_ri_h[35], prod_ri_h} + {prod_ir_h[35], prod_ir_h};
        part_im_l <= {prod_ri_l[35], prod_ri_l} + {prod_ir_l[35], prod_ir_l};

        prod_re <= {part_re_h, 17'd0} + {{17{part_re_l[36]}}, part_re_l};
        prod_im <= {part_im_h, 17'd0} + {{17{part_im_l[36]}}, part_im_l};

        low_re_h <= {low_rr_h[35], low_rr_h} - {low_ii_h[35], low_ii_h};
        low_re_l <= {low_rr_l[35], low_rr_l} - {low_ii_l[35], low_ii_l};
        low_im_h <= {low_ri_h[35], low_ri_h} + {low_ir_h[35], low_ir_h};
        low_im_l <= {low_ri_l[35], low_ri_l} + {low_ir_l[35], low_ir_l};

        low_re <= {low_re_h, 17'd0} + {{17{low_re_l[36]}}, low_re_l};
        low_im <= {low_im_h, 17'd0} + {{17{low_im_l[36]}}, low_im_l};
    end

    // PORT PRODUCTS
    // W U = (Wh U) 2^17 + Wl U is at most 60 bits and the sum of six 63
    // bits, both exact here.
    reg signed [62:0] product_re, product_im;
    reg               product_valid, product_first, product_last;
    reg [2:0]         product_target;
    always @(posedge clk) begin
        product_valid  <= !rst && valid_m[2] && !rotation_m[2];
        product_first  <= first_m[2];
        product_last   <= last_m[2];
        product_target <= target_m[2];
        product_re     <= {prod_re[45:0], 17'd0} + {{9{low_re[53]}}, low_re};
        product_im     <= {prod_im[45:0], 17'd0} + {{9{low_im[53]}}, low_im};
    end

    // ACCUMULATE
    reg signed [62:0] acc_re, acc_im;
    reg               acc_push;
    reg [2:0]         acc_target;
    always @(posedge clk) begin
        acc_push   <= !rst && product_valid && product_last;
        acc_target <= product_target;
        if (product_valid) begin
            acc_re <= (product_first ? 63'sd0 : acc_re) + product_re;
            acc_im <= (product_first ? 63'sd0 : acc_im) + product_im;
        end
    end

    // ROTATION RESULTS
    // The upper pass is held and the lower one added to it shifted by 17,
    // which gives the exact 71-bit sum. Its low 17 bits are those of the
    // lower pass and do not reach rshr(x, 33), so only bits 70:17 are added.
    // I, Q and T are clamped to 35 bits. G and H are below 2^24 - 2^9 for
    // d >= 1, so t and a stay below 2^34 - 2^19 and their sat35 never acts.
    // The turn product is (t + ja) R = T_im + j T_re, stored crosswise.
    reg signed [53:0] hold_re, hold_im;
    reg               wide_low_zero;
    reg               wide_valid, round_valid;
    reg [2:0]         wide_kind, round_kind;
    reg [2:0]         wide_target, round_target;
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [53:0] wide_re, wide_im;     // bits 70:17 of the sum
    reg signed [37:0] round_re, round_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [34:0]        tail_re [0:7];
    reg [34:0]        tail_im [0:7];
    always @(posedge clk) begin
        if (valid_m[2] && rotation_m[2] && high_m[2]) begin
            hold_re <= prod_re;
            hold_im <= prod_im;
        end
        wide_valid    <= !rst && valid_m[2] && rotation_m[2] && !high_m[2];
        wide_kind     <= kind_m[2];
        wide_target   <= target_m[2];
        wide_re       <= hold_re + {{17{prod_re[53]}}, prod_re[53:17]};
        wide_im       <= hold_im + {{17{prod_im[53]}}, prod_im[53:17]};
        wide_low_zero <= prod_re[16:0] == 17'd0;

        round_valid  <= !rst && wide_valid;
        round_kind   <= wide_kind;
        round_target <= wide_target;
        round_re     <= wide_re[53:16] + {37'd0, wide_re[15]};
        round_im     <= wide_im[53:16] + {37'd0, wide_im[15]};

        if (round_valid) begin
            case (round_kind)
                OFFSET:  rotation_offset[round_target[0]] <= round_re[17:0];
                SQUARE:  rotation_square[round_target[0]] <= round_re[6:0];
                CORRECT: begin
                    rotation_re[round_target[0]] <= round_re[34:0];
                    rotation_im[round_target[0]] <= round_im[34:0];
                end
                TURN: begin
                    tail_re[round_target] <= clamp(round_im);
                    tail_im[round_target] <= clamp(round_re);
                end
                default: ;
            endcase
            // A running tail keeps its I and Q, and its arcing current is 0 anyway.
            if ((round_kind == POLE && !tail_running[round_target]) || round_kind == WINDOW)
                quadrature_operand[{round_kind == WINDOW, round_target}] <=
                    (round_kind == WINDOW) ? round_re[34:0] : clamp(round_im);
            if ((round_kind == POLE && !tail_running[round_target]) || round_kind == FADE)
                real_operand[{round_kind == FADE, round_target}] <=
                    (round_kind == FADE) ? round_re[34:0] : clamp(round_re);
        end
    end

    // POLE CURRENT SIGNS
    // The sign is that of the full 71-bit pole current, whose low 17 bits
    // are not negative.
    always @(posedge clk) begin
        if (rst) begin
            pole_valid    <= 1'b0;
            pole_negative <= 6'd0;
            pole_zero     <= 6'd0;
        end else begin
            pole_valid <= wide_valid && wide_kind == POLE && wide_target == 3'd5;
            if (wide_valid && wide_kind == POLE) begin
                pole_negative[wide_target] <= wide_re[53];
                pole_zero[wide_target]     <= wide_re == 54'sd0 && wide_low_zero;
            end
        end
    end

    function [34:0] clamp;
        input [37:0] value;
        begin
            if (value[37:34] == {4{value[37]}})
                clamp = value[34:0];
            else
                clamp = value[37] ? 35'h400000000 : 35'h3FFFFFFFF;
        end
    endfunction

    // ARCING CURRENTS
    wire        arc_valid;
    wire [2:0]  arc_target;
    wire [34:0] arc_value_re, arc_value_im;
    solver_round #(.WIDTH(63), .OUT(35), .SHIFT(6), .TAG(3)) arc_round (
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
        if (ports_ready) begin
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

    // TAIL DECISIONS
    // The arcing set of the next step is final by COMMIT, so a tail whose
    // position arcs again ends before it reaches the table. A tail runs for
    // d = 1 to 255.
    reg [5:0] alive, running_next, ended_next;
    integer   w;
    always @(*)
        for (w = 0; w < 6; w = w + 1)
            alive[w] = (tail_running[w] && tail_age[w] != 8'd255) || tail_start[w];

    always @(posedge clk) begin
        if (rst || tail_clear) begin
            tail_running <= 6'd0;
            tail_ended   <= 6'd0;
            running_next <= 6'd0;
            ended_next   <= 6'd0;
        end else begin
            tail_ended <= 6'd0;
            if (step_cycle == COMMIT[10:0]) begin
                running_next <= alive & ~arc_mask;
                ended_next   <= alive & arc_mask;
            end
            if (step_tick) begin
                tail_running <= running_next;
                tail_ended   <= ended_next;
                running_next <= 6'd0;
                ended_next   <= 6'd0;
            end
        end
    end

    // TAIL TABLE
    // The whole table is cleared after the assembler's last read of a step.
    // From COMMIT each end adds -T at p or +T at q to its node, read, added
    // and written back in four cycles, so tails that meet at a node sum.
    reg  [75:0] tail_table [0:127];
    reg         table_we;
    reg  [6:0]  table_waddr;
    reg  [75:0] table_wdata;
    reg  [75:0] table_q;
    reg         table_ready;
    reg         clearing;
    reg  [6:0]  clear_addr;
    reg         committing;
    reg  [3:0]  item;
    reg  [1:0]  item_phase;
    reg  [6:0]  item_node;
    reg         item_enable, item_negate;
    reg  [37:0] item_re, item_im;
    wire [6:0]  table_raddr = committing ? item_node : tail_addr;
    always @(posedge clk) begin
        if (table_we)
            tail_table[table_waddr] <= table_wdata;
        table_q <= tail_table[table_raddr];
    end

    // The p end subtracts T as the sum with its complement and a carry.
    wire [3:0]  item_next = item + 4'd1;
    wire [2:0]  item_position = item_next[3:1];
    wire        item_at_q = item_next[0];
    wire [6:0]  next_node = item_at_q ? tail_q[item_position] : tail_p[item_position];
    wire [37:0] next_re = {{3{tail_re[item_position][34]}}, tail_re[item_position]};
    wire [37:0] next_im = {{3{tail_im[item_position][34]}}, tail_im[item_position]};
    wire [37:0] sum_re = tail_data[75:38] + item_re + {37'd0, item_negate};
    wire [37:0] sum_im = tail_data[37:0] + item_im + {37'd0, item_negate};
    always @(posedge clk) begin
        table_we    <= !rst && (clearing || (committing && item_phase == 2'd2 && item_enable));
        table_waddr <= clearing ? clear_addr : item_node;
        table_wdata <= clearing ? 76'd0 : {sum_re, sum_im};

        if (rst) begin
            clearing    <= 1'b0;
            committing  <= 1'b0;
            table_ready <= 1'b0;
        end else begin
            if (start) begin
                clearing    <= 1'b1;
                clear_addr  <= 7'd0;
                table_ready <= 1'b0;
            end else if (clearing) begin
                clear_addr <= clear_addr + 7'd1;
                clearing   <= clear_addr != 7'd127;
            end

            if (tail_clear) begin
                committing  <= 1'b0;
                table_ready <= 1'b0;
            end else if (step_cycle == COMMIT[10:0]) begin
                committing <= 1'b1;
                item       <= 4'hF;
                item_phase <= 2'd3;
            end else if (committing) begin
                item_phase <= item_phase + 2'd1;
                if (item_phase == 2'd3) begin
                    item        <= item_next;
                    item_node   <= next_node;
                    item_enable <= running_next[item_position] && tail_flags[item_position][item_at_q] &&
                                   next_node != GROUND;
                    item_negate <= !item_at_q;
                    item_re     <= next_re ^ {38{!item_at_q}};
                    item_im     <= next_im ^ {38{!item_at_q}};
                    if (item == 4'd11) begin
                        committing  <= 1'b0;
                        table_ready <= 1'b1;
                    end
                end
            end
        end
    end

    // The read is zero outside a ready table, so a cleared tail or a table
    // left from before a reset never reaches the sums.
    always @(posedge clk)
        tail_data <= (table_ready || committing) ? table_q : 76'd0;

endmodule
