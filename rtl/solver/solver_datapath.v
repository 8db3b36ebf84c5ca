// Network solve, compensation and V bus sequenced over one step.
module solver_datapath #(
    parameter LANES = 12,
    parameter NODES = 120
) (
    input             clk,
    input             rst,

    input             step_tick,
    input             tick_next,
    input      [10:0] step_cycle,
    input      [11:0] phase_index,
    input      [31:0] step_phase,
    input      [31:0] phase_step,
    input             bank_flip,

    output            pinj_rd,
    output     [6:0]  pinj_addr,
    input      [63:0] pinj_data0,
    input      [63:0] pinj_data1,
    input      [63:0] pinj_data2,
    input      [63:0] pinj_data3,

    input             dut_we,
    input      [3:0]  dut_channel,
    input      [63:0] dut_current,

    input             coef_we,
    input      [3:0]  coef_lane,
    input      [10:0] coef_addr,
    input      [35:0] coef_data,

    input             pm_we,
    input      [10:0] pm_addr,
    input      [35:0] pm_data,

    input      [5:0]  arc_mask,
    input      [5:0]  arc_set,
    input      [83:0] pole_nodes,
    input      [5:0]  port_shift,
    output            pole_valid,
    output     [5:0]  pole_negative,
    output     [5:0]  pole_zero,
    input      [11:0] pole_tails,
    input      [5:0]  tail_start,
    input             tail_clear,
    output     [5:0]  tail_running,
    output     [5:0]  tail_ended,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output            reg_ack,
    output     [31:0] reg_rdata,

    output            vbus_valid,
    output     [6:0]  vbus_node,
    output     [35:0] vbus_v0,
    output     [35:0] vbus_v1
);

    // SCHEDULE
    // Each strobe is set one cycle ahead of its phase. The last W register
    // of a pass is written 41 cycles after its column is read, because lanes
    // 2 and 3 of a group drain one ring revolution after lanes 0 and 1, and a
    // lane result RAM is read two cycles after the array's read strobe. The
    // compensation columns must be read a multiple of ten cycles after the
    // solve columns, or their rows meet the wrong ring registers.
    localparam VOC_READY   = 10 * NODES + 27;
    localparam COMP_COLUMN = 10 * NODES + 59;
    localparam VBUS_START  = 10 * NODES + 139;
    localparam LAST_COLUMN = NODES - 1;
    localparam LAST_PAIR   = NODES / 2 - 1;

    // RESETS
    // The sequencing below, the assembler and the compensation unit take
    // their own copies of the domain reset. The lane array copies it per row
    // group.
    wire rst_sequence;
    wire rst_assembler;
    wire rst_comp;

    reset_local sequence_reset (.clk(clk), .rst_in(rst), .rst_out(rst_sequence));
    reset_local assembler_reset (.clk(clk), .rst_in(rst), .rst_out(rst_assembler));
    reset_local comp_reset (.clk(clk), .rst_in(rst), .rst_out(rst_comp));

    // SOLVE COLUMNS
    // The read strobe and column are registers set from tick_next, so that
    // column 0 is read in the tick cycle without the tick itself fanning out
    // to the assembler's and the tail table's read ports.
    reg       solving;
    reg       solve_rd;
    reg [6:0] solve_col;
    reg [3:0] col_sub;
    always @(posedge clk) begin
        if (rst_sequence) begin
            solving   <= 1'b0;
            solve_rd  <= 1'b0;
            solve_col <= 7'd0;
            col_sub   <= 4'd0;
        end else if (tick_next) begin
            solving   <= 1'b1;
            solve_rd  <= 1'b1;
            solve_col <= 7'd0;
            col_sub   <= 4'd0;
        end else begin
            solve_rd <= solving && col_sub == 4'd9 && solve_col != LAST_COLUMN[6:0];
            if (solving) begin
                col_sub <= (col_sub == 4'd9) ? 4'd0 : col_sub + 4'd1;
                if (col_sub == 4'd9) begin
                    if (solve_col == LAST_COLUMN[6:0])
                        solving <= 1'b0;
                    else
                        solve_col <= solve_col + 7'd1;
                end
            end
        end
    end

    // PHASE STROBES
    reg       comp_start;
    reg       comp_rd;
    reg [2:0] comp_position;
    reg [3:0] comp_wait;
    reg       comp_columns;
    reg       vbus_rd;
    reg [6:0] vbus_pair;
    reg [3:0] vbus_lane;
    reg [2:0] vbus_lane_pair;
    always @(posedge clk) begin
        if (rst_sequence) begin
            comp_start    <= 1'b0;
            comp_rd       <= 1'b0;
            comp_columns  <= 1'b0;
            comp_position <= 3'd0;
            comp_wait     <= 4'd0;
            vbus_rd       <= 1'b0;
        end else begin
            comp_start <= step_cycle == VOC_READY[10:0];

            comp_rd <= 1'b0;
            if (step_cycle == COMP_COLUMN[10:0]) begin
                comp_rd       <= 1'b1;
                comp_columns  <= 1'b1;
                comp_position <= 3'd0;
                comp_wait     <= 4'd0;
            end else if (comp_columns) begin
                comp_wait <= (comp_wait == 4'd9) ? 4'd0 : comp_wait + 4'd1;
                if (comp_wait == 4'd9) begin
                    comp_rd       <= 1'b1;
                    comp_columns  <= comp_position != 3'd4;
                    comp_position <= comp_position + 3'd1;
                end
            end

            if (step_cycle == VBUS_START[10:0]) begin
                vbus_rd        <= 1'b1;
                vbus_pair      <= 7'd0;
                vbus_lane      <= 4'd0;
                vbus_lane_pair <= 3'd0;
            end else if (vbus_rd) begin
                vbus_rd        <= vbus_pair != LAST_PAIR[6:0];
                vbus_pair      <= vbus_pair + 7'd1;
                vbus_lane      <= (vbus_lane_pair == 3'd4) ? vbus_lane + 4'd1 : vbus_lane;
                vbus_lane_pair <= (vbus_lane_pair == 3'd4) ? 3'd0 : vbus_lane_pair + 3'd1;
            end
        end
    end

    // INJECTION ASSEMBLER
    wire [75:0] tail_data;
    wire        asm_valid, asm_first, asm_drain;
    wire [7:0]  asm_col;
    wire [69:0] asm_data;
    wire [5:0]  solve_shift;
    solver_assembler #(.NODES(NODES)) assembler (
        .clk        (clk),
        .rst        (rst_assembler),
        .col_rd     (solve_rd),
        .col_index  (solve_col),
        .pinj_rd    (pinj_rd),
        .pinj_addr  (pinj_addr),
        .pinj_data0 (pinj_data0),
        .pinj_data1 (pinj_data1),
        .pinj_data2 (pinj_data2),
        .pinj_data3 (pinj_data3),
        .tail_data  (tail_data),
        .dut_we     (dut_we),
        .dut_channel(dut_channel),
        .dut_current(dut_current),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .solve_shift(solve_shift),
        .x_valid    (asm_valid),
        .x_col      (asm_col),
        .x_data     (asm_data),
        .x_first    (asm_first),
        .x_drain    (asm_drain)
    );

    // COMPENSATION
    // The arcing-current rounder takes its own copy of the port shift, so
    // the breaker logic's register does not drive its decode directly.
    reg [5:0] port_shift_copy;
    always @(posedge clk)
        port_shift_copy <= port_shift;

    wire        comp_valid, comp_drain;
    wire [7:0]  comp_col;
    wire [69:0] comp_data;
    wire        comp_rd_en;
    wire [3:0]  comp_rd_lane;
    wire [3:0]  comp_rd_row;
    wire        array_rd_valid;
    wire [71:0] array_rd_data;
    solver_comp #(.NODES(NODES)) comp (
        .clk          (clk),
        .rst          (rst_comp),
        .step_tick    (step_tick),
        .step_cycle   (step_cycle),
        .bank_flip    (bank_flip),
        .phase_index  (phase_index),
        .step_phase   (step_phase),
        .phase_step   (phase_step),
        .arc_mask     (arc_mask),
        .arc_set      (arc_set),
        .pole_nodes   (pole_nodes),
        .pole_tails   (pole_tails),
        .port_shift   (port_shift_copy),
        .start        (comp_start),
        .tail_start   (tail_start),
        .tail_clear   (tail_clear),
        .tail_addr    (solve_col),
        .tail_data    (tail_data),
        .tail_running (tail_running),
        .tail_ended   (tail_ended),
        .pm_we        (pm_we),
        .pm_addr      (pm_addr),
        .pm_data      (pm_data),
        .rd_en        (comp_rd_en),
        .rd_lane      (comp_rd_lane),
        .rd_row       (comp_rd_row),
        .rd_valid     (array_rd_valid),
        .rd_data      (array_rd_data),
        .col_rd       (comp_rd),
        .col_position (comp_position),
        .x_valid      (comp_valid),
        .x_col        (comp_col),
        .x_data       (comp_data),
        .x_drain      (comp_drain),
        .pole_valid   (pole_valid),
        .pole_negative(pole_negative),
        .pole_zero    (pole_zero)
    );

    // LANE ARRAY
    // The assembler and the compensation unit never drive the broadcast in
    // the same cycle.
    solver_array #(.LANES(LANES)) array (
        .clk        (clk),
        .rst        (rst),
        .bank_flip  (bank_flip),
        .solve_shift(solve_shift),
        .inj_valid  (asm_valid | comp_valid),
        .inj_col    (asm_valid ? asm_col : comp_col),
        .inj_data   (asm_valid ? asm_data : comp_data),
        .inj_first  (asm_valid && asm_first),
        .inj_drain  (asm_valid ? asm_drain : comp_drain),
        .coef_we    (coef_we),
        .coef_lane  (coef_lane),
        .coef_addr  (coef_addr),
        .coef_data  (coef_data),
        .rd_en      (vbus_rd | comp_rd_en),
        .rd_lane    (vbus_rd ? vbus_lane : comp_rd_lane),
        .rd_row     (vbus_rd ? {vbus_lane_pair, 1'b0} : comp_rd_row),
        .rd_wide    (!vbus_rd),
        .rd_valid   (array_rd_valid),
        .rd_data    (array_rd_data)
    );

    // V BUS
    reg [3:0] vbus_flag;
    reg [6:0] vbus_node_delay [0:3];
    integer k;
    always @(posedge clk) begin
        vbus_flag          <= rst_sequence ? 4'd0 : {vbus_flag[2:0], vbus_rd};
        vbus_node_delay[0] <= {vbus_pair[5:0], 1'b0};
        for (k = 1; k < 4; k = k + 1)
            vbus_node_delay[k] <= vbus_node_delay[k-1];
    end
    assign vbus_valid = array_rd_valid && vbus_flag[3];
    assign vbus_node  = vbus_node_delay[3];
    assign vbus_v0    = array_rd_data[35:0];
    assign vbus_v1    = array_rd_data[71:36];

endmodule
