// Solver side of the matrix loader, writing slot entries into the standby bank.
module loader_writer (
    input             clk,
    input             rst,
    input             peer_reset,       // SDRAM domain in reset, synchronized
    output reg        crossing_cut,     // resets both sides of the crossing

    // breaker logic
    input             load_req,
    input      [5:0]  load_slot,
    input      [3:0]  load_poleset,
    input             load_abort,
    output reg        load_busy,
    output reg        load_done,
    output reg        load_error,
    output reg        standby_valid,
    output reg [5:0]  standby_slot,
    input             bank_flipped,

    // command crossing
    output            cmd_valid,
    output     [11:0] cmd_data,         // id[1:0], slot[5:0], poleset[3:0]
    input             cmd_busy,

    // data crossing
    output            fifo_rd_en,
    input      [37:0] fifo_rd_data,
    input             fifo_rd_empty,

    // coefficient and port-matrix writes
    output reg        coef_we,
    output reg [3:0]  coef_lane,
    output reg [10:0] coef_addr,
    output reg [35:0] coef_data,
    output reg        pm_we,
    output reg [10:0] pm_addr,
    output reg [35:0] pm_data
);

    localparam [1:0] KIND_MATRIX  = 2'd0;
    localparam [1:0] KIND_COMP    = 2'd1;
    localparam [1:0] KIND_PORT    = 2'd2;
    localparam [1:0] KIND_CONTROL = 2'd3;
    localparam [3:0] CTRL_START   = 4'd0;
    localparam [3:0] CTRL_END     = 4'd1;

    // COMMANDS
    reg         busy;
    reg         started;            // START of the present id seen
    reg  [1:0]  load_id;
    reg         start_pending;
    reg  [9:0]  start_args;
    reg         abort_seen;
    reg         flip_seen;

    assign cmd_valid = start_pending;
    assign cmd_data  = {load_id, start_args};

    // ENTRY COUNTERS
    reg  [7:0]  nodes;
    reg         with_poleset;
    reg  [7:0]  row;
    reg  [3:0]  lane;
    reg  [3:0]  lane_row;
    reg  [7:0]  column;
    reg  [10:0] column_base;
    reg  [10:0] port_count;

    assign fifo_rd_en = !fifo_rd_empty;

    wire [1:0]  kind       = fifo_rd_data[37:36];
    wire [3:0]  code       = fifo_rd_data[35:32];
    wire [1:0]  word_id    = fifo_rd_data[31:30];
    wire        word_in    = !fifo_rd_empty;
    wire        ours       = word_id == load_id;

    // The breaker logic sits across the device, so its abort and flip are
    // registered again here and act one cycle later.
    wire        cut        = peer_reset || abort_seen || (flip_seen && busy);
    wire        take       = load_req && !load_busy;
    wire        entry_in   = word_in && busy && started && !cut && kind != KIND_CONTROL;
    wire        control_in = word_in && busy && !cut && kind == KIND_CONTROL && ours;
    wire        start_word = control_in && code == CTRL_START && !started;
    wire        end_word   = control_in && !start_word;
    wire [7:0]  columns_expected = nodes + (with_poleset ? 8'd6 : 8'd0);
    wire        counts_ok  = (column == columns_expected) && (row == 8'd0)
                             && (port_count == (with_poleset ? 11'd1344 : 11'd0));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            load_busy     <= 1'b1;
            abort_seen    <= 1'b0;
            flip_seen     <= 1'b0;
            busy          <= 1'b0;
            started       <= 1'b0;
            load_id       <= 2'd0;
            start_pending <= 1'b0;
            start_args    <= 10'd0;
            crossing_cut  <= 1'b0;
            load_done     <= 1'b0;
            load_error    <= 1'b0;
            standby_valid <= 1'b0;
            standby_slot  <= 6'd0;
            nodes         <= 8'd0;
            with_poleset  <= 1'b0;
            row           <= 8'd0;
            lane          <= 4'd0;
            lane_row      <= 4'd0;
            column        <= 8'd0;
            column_base   <= 11'd0;
            port_count    <= 11'd0;
            coef_we       <= 1'b0;
            coef_lane     <= 4'd0;
            coef_addr     <= 11'd0;
            coef_data     <= 36'd0;
            pm_we         <= 1'b0;
            pm_addr       <= 11'd0;
            pm_data       <= 36'd0;
        end else begin
            load_done  <= 1'b0;
            load_error <= 1'b0;
            coef_we    <= 1'b0;
            pm_we      <= 1'b0;
            crossing_cut <= 1'b0;
            abort_seen <= load_abort;
            flip_seen  <= bank_flipped;

            if (cmd_valid && !cmd_busy)
                start_pending <= 1'b0;

            // ENTRIES
            if (entry_in && (kind == KIND_MATRIX || kind == KIND_COMP)) begin
                coef_we   <= 1'b1;
                coef_lane <= lane;
                coef_addr <= column_base + {7'd0, lane_row};
                coef_data <= fifo_rd_data[35:0];
                if (row == nodes - 8'd1) begin
                    row         <= 8'd0;
                    lane        <= 4'd0;
                    lane_row    <= 4'd0;
                    column      <= column + 8'd1;
                    column_base <= column_base + 11'd10;
                end else begin
                    row <= row + 8'd1;
                    if (lane_row == 4'd9) begin
                        lane_row <= 4'd0;
                        lane     <= lane + 4'd1;
                    end else begin
                        lane_row <= lane_row + 4'd1;
                    end
                end
            end
            if (entry_in && kind == KIND_PORT) begin
                pm_we      <= 1'b1;
                pm_addr    <= port_count;
                pm_data    <= fifo_rd_data[35:0];
                port_count <= port_count + 11'd1;
            end

            // CONTROL WORDS
            if (control_in) begin
                if (start_word) begin
                    started      <= 1'b1;
                    nodes        <= fifo_rd_data[7:0];
                    with_poleset <= fifo_rd_data[12];
                    row          <= 8'd0;
                    lane         <= 4'd0;
                    lane_row     <= 4'd0;
                    column       <= 8'd0;
                    column_base  <= 11'd0;
                    port_count   <= 11'd0;
                end else if (code == CTRL_END && started && counts_ok) begin
                    busy          <= 1'b0;
                    standby_valid <= 1'b1;
                    load_done     <= 1'b1;
                end else begin
                    busy       <= 1'b0;
                    load_error <= 1'b1;
                end
            end

            // REQUEST
            if (take) begin
                busy          <= 1'b1;
                started       <= 1'b0;
                load_id       <= load_id + 2'd1;
                start_pending <= 1'b1;
                start_args    <= {load_slot, load_poleset};
                standby_valid <= 1'b0;
                standby_slot  <= load_slot;
            end

            // FLIP, ABORT AND CUT LOAD
            // An abort or a flip in mid-load resets the whole crossing, so no
            // word of the cut load can reach the next one. A request taken as
            // an SDRAM-domain reset arrives is cut at once and fails.
            if (flip_seen || cut)
                standby_valid <= 1'b0;
            if (cut) begin
                busy          <= 1'b0;
                start_pending <= 1'b0;
                load_error    <= (busy || take) && !abort_seen;
                crossing_cut  <= !peer_reset;
            end

            // BUSY
            // The breaker logic decides on this register, and a request is
            // taken exactly when it was low. It rises with a request, an abort
            // on its way and a cut, and it follows the crossing's reset and
            // the SDRAM domain's one cycle late.
            load_busy <= ((busy || take) && !cut && !end_word) || cut || load_abort
                         || crossing_cut || peer_reset || cmd_busy;
        end
    end

endmodule
