// Lane array with one register stage per multiplier row group.
module solver_array #(
    parameter LANES = 12
) (
    input             clk,
    input             rst,

    input             bank_flip,
    input      [5:0]  solve_shift,

    input             inj_valid,
    input      [7:0]  inj_col,
    input      [69:0] inj_data,
    input             inj_first,
    input             inj_drain,

    input             coef_we,
    input      [3:0]  coef_lane,
    input      [10:0] coef_addr,
    input      [35:0] coef_data,

    input             rd_en,
    input      [3:0]  rd_lane,
    input      [3:0]  rd_row,
    input             rd_wide,
    output reg        rd_valid,
    output reg [71:0] rd_data
);

    localparam GROUPS = (LANES + 3) / 4;
    localparam PAIRS  = 2 * (LANES / 4) + ((LANES % 4 > 2) ? 2 : LANES % 4);

    // ROW GROUP REGISTERS
    // Every bus is registered once per group of four lanes so that the
    // broadcast to a multiplier row leaves from a flop placed beside it.
    reg        group_inj_valid [0:GROUPS-1];
    reg [7:0]  group_inj_col   [0:GROUPS-1];
    reg [69:0] group_inj_data  [0:GROUPS-1];
    reg        group_inj_first [0:GROUPS-1];
    reg        group_inj_drain [0:GROUPS-1];
    reg        group_coef_we   [0:GROUPS-1];
    reg [3:0]  group_coef_lane [0:GROUPS-1];
    reg [10:0] group_coef_addr [0:GROUPS-1];
    reg [35:0] group_coef_data [0:GROUPS-1];
    reg        group_flip      [0:GROUPS-1];
    reg [3:0]  group_rd_lane   [0:GROUPS-1];
    reg [2:0]  group_rd_pair   [0:GROUPS-1];
    wire [6*GROUPS-1:0] group_shift;

    wire [127:0] lane_rd_data [0:15];
    wire         lane_drain_valid [0:15];
    wire [3:0]   lane_drain_row [0:15];
    wire [63:0]  lane_drain_re [0:15];
    wire [63:0]  lane_drain_im [0:15];
    wire         lane_result_we [0:15];
    wire [3:0]   lane_result_row [0:15];
    wire [63:0]  lane_result_data [0:15];

    // RESETS
    // Each row group takes its own copy of the domain reset for its bus
    // registers, lanes and rounders, and the readout takes another.
    wire [GROUPS-1:0] rst_group;
    wire              rst_readout;

    reset_local readout_reset (.clk(clk), .rst_in(rst), .rst_out(rst_readout));

    genvar g, l, p;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            reset_local group_reset (.clk(clk), .rst_in(rst), .rst_out(rst_group[g]));

            always @(posedge clk) begin
                group_inj_valid[g] <= !rst_group[g] && inj_valid;
                group_inj_col[g]   <= inj_col;
                group_inj_data[g]  <= inj_data;
                group_inj_first[g] <= inj_first;
                group_inj_drain[g] <= inj_drain;
                group_coef_we[g]   <= !rst_group[g] && coef_we;
                group_coef_lane[g] <= coef_lane;
                group_coef_addr[g] <= coef_addr;
                group_coef_data[g] <= coef_data;
                group_flip[g]      <= !rst_group[g] && bank_flip;
                group_rd_lane[g]   <= rd_lane;
                group_rd_pair[g]   <= rd_row[3:1];
            end

            // The group's own copy of the solve shift feeds the copies of its
            // two rounders. flow/synth.sh keeps every copy.
            reg [5:0] shift;
            always @(posedge clk)
                shift <= solve_shift;
            assign group_shift[6*g +: 6] = shift;
        end

        for (l = 0; l < LANES; l = l + 1) begin : lane
            solver_lane #(.LANE(l), .LATE(l % 4 >= 2)) lane (
                .clk        (clk),
                .rst        (rst_group[l/4]),
                .bank_flip  (group_flip[l/4]),
                .inj_valid  (group_inj_valid[l/4]),
                .inj_col    (group_inj_col[l/4]),
                .inj_data   (group_inj_data[l/4]),
                .inj_first  (group_inj_first[l/4]),
                .inj_drain  (group_inj_drain[l/4]),
                .coef_we    (group_coef_we[l/4]),
                .coef_lane  (group_coef_lane[l/4]),
                .coef_addr  (group_coef_addr[l/4]),
                .coef_data  (group_coef_data[l/4]),
                .drain_valid(lane_drain_valid[l]),
                .drain_row  (lane_drain_row[l]),
                .drain_re   (lane_drain_re[l]),
                .drain_im   (lane_drain_im[l]),
                .result_we  (lane_result_we[l]),
                .result_row (lane_result_row[l]),
                .result_data(lane_result_data[l]),
                .rd_lane    (group_rd_lane[l/4]),
                .rd_pair    (group_rd_pair[l/4]),
                .rd_data    (lane_rd_data[l])
            );
        end
        for (l = LANES; l < 16; l = l + 1) begin : pad
            assign lane_rd_data[l]     = 128'd0;
            assign lane_drain_valid[l] = 1'b0;
            assign lane_drain_row[l]   = 4'd0;
            assign lane_drain_re[l]    = 64'd0;
            assign lane_drain_im[l]    = 64'd0;
        end

        // SHARED ROUNDERS
        // Lanes l and l + 2 of a group share one rounder. The second lane
        // drains one ring revolution after the first, so their sums never
        // meet, and the tag takes each result back to its own W RAM. The
        // rounder keeps its own copy of the shift, taken from its group's
        // copy, so no shift register fans out across the array. The host
        // cannot change SOLVE_SHIFT while RUN is set, so the two stages
        // only add latency to a write made while stopped.
        for (p = 0; p < PAIRS; p = p + 1) begin : pair
            localparam FIRST  = 4 * (p / 2) + p % 2;
            localparam SECOND = FIRST + 2;

            reg [5:0] shift;
            always @(posedge clk)
                shift <= group_shift[6*(p/2) +: 6];

            wire        second = lane_drain_valid[SECOND];
            wire        out_valid;
            wire [4:0]  out_tag;
            wire [31:0] out_re, out_im;
            solver_round #(.WIDTH(64), .OUT(32), .SHIFT(6), .TAG(5)) round (
                .clk      (clk),
                .rst      (rst_group[p/2]),
                .in_valid (lane_drain_valid[FIRST] || second),
                .in_tag   (second ? {1'b1, lane_drain_row[SECOND]} : {1'b0, lane_drain_row[FIRST]}),
                .in_re    (second ? lane_drain_re[SECOND] : lane_drain_re[FIRST]),
                .in_im    (second ? lane_drain_im[SECOND] : lane_drain_im[FIRST]),
                .shift    (shift),
                .out_valid(out_valid),
                .out_tag  (out_tag),
                .out_re   (out_re),
                .out_im   (out_im)
            );

            assign lane_result_we[FIRST]    = out_valid && !out_tag[4];
            assign lane_result_we[SECOND]   = out_valid && out_tag[4];
            assign lane_result_row[FIRST]   = out_tag[3:0];
            assign lane_result_row[SECOND]  = out_tag[3:0];
            assign lane_result_data[FIRST]  = {out_re, out_im};
            assign lane_result_data[SECOND] = {out_re, out_im};
        end
    endgenerate

    // READOUT
    // The lanes return a pair of W rows. A wide read takes one of them, and
    // a V read narrows both, after the lanes are merged.
    reg         rd_en_1, rd_en_2, rd_en_3;
    reg         rd_wide_1, rd_wide_2, rd_wide_3;
    reg         rd_odd_1, rd_odd_2, rd_odd_3;
    reg [127:0] group_data [0:3];
    wire [127:0] pair_data = group_data[0] | group_data[1] | group_data[2] | group_data[3];
    integer k;
    always @(posedge clk) begin
        rd_en_1   <= !rst_readout && rd_en;
        rd_en_2   <= !rst_readout && rd_en_1;
        rd_en_3   <= !rst_readout && rd_en_2;
        rd_wide_1 <= rd_wide;
        rd_wide_2 <= rd_wide_1;
        rd_wide_3 <= rd_wide_2;
        rd_odd_1  <= rd_row[0];
        rd_odd_2  <= rd_odd_1;
        rd_odd_3  <= rd_odd_2;
        for (k = 0; k < 4; k = k + 1)
            group_data[k] <= lane_rd_data[4*k] | lane_rd_data[4*k+1] |
                             lane_rd_data[4*k+2] | lane_rd_data[4*k+3];
        rd_valid <= !rst_readout && rd_en_3;
        if (rd_wide_3)
            rd_data <= {8'd0, rd_odd_3 ? pair_data[127:64] : pair_data[63:0]};
        else
            rd_data <= {narrow(pair_data[127:96]), narrow(pair_data[95:64]),
                        narrow(pair_data[63:32]), narrow(pair_data[31:0])};
    end

    function [17:0] narrow;
        input [31:0] value;
        begin
            if (value[31:17] == {15{value[31]}})
                narrow = value[17:0];
            else
                narrow = value[31] ? 18'h20000 : 18'h1FFFF;
        end
    endfunction

endmodule
