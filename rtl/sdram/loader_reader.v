// SDRAM side of the matrix loader, reading one slot and unpacking its entries.
module loader_reader (
    input             clk,
    input             rst,
    input             library_valid,
    input             peer_reset,       // solver side of the crossing in reset, synchronized

    // command from the solver side
    input             cmd_valid,
    input      [11:0] cmd_data,         // id[1:0], slot[5:0], poleset[3:0]

    // arbiter
    output            load_valid,
    output reg [23:0] load_addr,
    output reg [6:0]  load_len,
    input             load_take,
    input             load_rd_valid,
    input      [15:0] rd_data,

    // crossing
    output reg        fifo_wr_en,
    output reg [37:0] fifo_wr_data,
    input             fifo_wr_full,

    output            busy,
    output reg [15:0] loads_done,
    output reg [15:0] loads_failed
);

    // FIFO WORD KINDS
    localparam [1:0] KIND_MATRIX  = 2'd0;
    localparam [1:0] KIND_COMP    = 2'd1;
    localparam [1:0] KIND_PORT    = 2'd2;
    localparam [1:0] KIND_CONTROL = 2'd3;
    localparam [3:0] CTRL_START   = 4'd0;
    localparam [3:0] CTRL_END     = 4'd1;
    localparam [3:0] CTRL_ERROR   = 4'd2;

    localparam [15:0] SLOT_MAGIC  = 16'h4D52;

    // Words 64 to 65,471 of a slot hold the matrix and the pole sets, 7,267
    // whole groups. The pole numbers take the last 64 words.
    localparam [14:0] SLOT_GROUPS = 15'd7267;

    // REFUSAL CAUSES
    localparam [2:0] CAUSE_LIBRARY = 3'b001;
    localparam [2:0] CAUSE_FIELDS  = 3'b010;
    localparam [2:0] CAUSE_LAYOUT  = 3'b100;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_HEADER = 3'd1;
    localparam [2:0] S_CHECK  = 3'd2;
    localparam [2:0] S_STREAM = 3'd3;
    localparam [2:0] S_FINISH = 3'd4;
    localparam [2:0] S_FLUSH  = 3'd5;
    localparam [2:0] S_SIZES  = 3'd6;

    reg  [2:0]  state;
    reg  [1:0]  load_id;
    reg  [5:0]  slot;
    reg  [3:0]  poleset;

    // HEADER
    reg  [15:0] magic;
    reg  [7:0]  nodes;
    reg  [7:0]  lanes;
    reg  [7:0]  poleset_count;
    reg  [1:0]  header_words;

    // SLOT SIZES
    // The sizes are formed by shift and add over a few cycles after the header,
    // which keeps multipliers and long carry chains out of the streaming logic.
    reg  [3:0]  size_step;
    reg  [15:0] matrix_entries;
    reg  [13:0] matrix_groups;
    reg  [10:0] comp_entries;
    reg  [11:0] poleset_entries;
    reg  [9:0]  poleset_groups;
    reg  [13:0] poleset_offset;
    reg  [13:0] sets_offset;         // groups of all M pole sets
    reg  [14:0] sets_end;            // group after the last pole set
    reg  [11:0] lane_rows;
    reg  [16:0] poleset_start;
    reg         header_ok;
    reg         layout_ok;
    wire        with_poleset = (poleset_count != 8'd0);
    wire [1:0]  poleset_bit  = size_step[1:0] + 2'd1;      // steps 3 to 6 take bits 0 to 3

    // WORD BUFFER
    reg  [15:0] buffer [0:511];
    reg  [8:0]  buffer_head;
    reg  [8:0]  buffer_tail;
    reg  [9:0]  buffer_count;
    reg  [15:0] buffer_out;
    reg         buffer_out_valid;
    reg  [3:0]  group_words;
    reg  [2:0]  hold_left;           // entries left in the held group
    wire        hold_free   = (hold_left == 3'd0);
    wire        unpack_take = buffer_out_valid && (group_words != 4'd9 || hold_free);

    // READ REGIONS
    // Region 0 is the matrix from word 64, region 1 the chosen pole set.
    reg         region;
    reg  [16:0] read_word;           // word offset inside the slot
    reg  [16:0] region_left;         // words still to request in this region
    reg  [9:0]  in_flight;           // requested words not yet returned
    reg         cmd_pending;
    reg  [11:0] cmd_held;

    wire [6:0]  to_boundary = 7'd64 - {1'b0, read_word[5:0]};
    wire [6:0]  piece       = (region_left < {10'd0, to_boundary}) ? region_left[6:0] : to_boundary;
    wire        room        = ({1'b0, in_flight} + {1'b0, buffer_count} + 11'd66) <= 11'd512;

    // The next piece is registered, and a take is applied one cycle late to
    // keep the arbiter's grant off the address adders. The offer stays low
    // for the two cycles in which the piece counters are stale.
    reg         load_offer;
    reg         taken;
    // An offer still standing when an abort moves the state on is served and
    // its words are dropped in S_FLUSH.
    wire        offer_now = !peer_reset
                            && ((state == S_HEADER && header_words == 2'd0 && in_flight == 10'd0)
                                || (state == S_STREAM && region_left != 17'd0 && room));

    assign load_valid = load_offer;
    assign busy       = (state != S_IDLE);

    wire        streaming   = (state == S_STREAM) || (state == S_FINISH);
    wire        pop         = streaming && buffer_count != 10'd0 && !(buffer_out_valid && !unpack_take);

    always @(posedge clk) begin
        if (load_rd_valid)
            buffer[buffer_tail] <= rd_data;
        if (pop)
            buffer_out <= buffer[buffer_head];
    end

    // UNPACK
    reg  [143:0] group;
    reg  [143:0] hold;
    reg  [1:0]   hold_entry;
    reg  [13:0]  group_index;        // groups moved to the hold register
    reg  [15:0]  entry_index;        // entry of the held group's first entry within its region
    reg          hold_region;
    reg  [15:0]  entries_left;       // entries still to emit

    wire [15:0]  this_entry  = entry_index + {14'd0, hold_entry};
    wire         entry_real  = hold_region ? (this_entry < {4'd0, poleset_entries})
                                           : (this_entry < matrix_entries);
    wire [1:0]   entry_kind  = !hold_region ? KIND_MATRIX
                               : (this_entry < {5'd0, comp_entries}) ? KIND_COMP : KIND_PORT;
    wire [35:0]  entry_data  = hold[36*hold_entry +: 36];
    wire         emit        = (hold_left != 3'd0) && !fifo_wr_full;

    // CONTROL
    reg          control_pending;
    reg  [37:0]  control_word;

    wire         start_cmd  = cmd_valid || cmd_pending;
    wire [11:0]  start_data = cmd_pending ? cmd_held : cmd_data;

    // DATA WITHOUT A RESET
    // A group is shifted in whole before it is held, the held entries and
    // the FIFO word leave only with their count or write enable, and the
    // piece is reloaded every cycle and offered only a cycle later.
    always @(posedge clk) begin
        load_addr <= {2'b00, slot, read_word[15:0]};
        load_len  <= (state == S_HEADER) ? 7'd4 : piece;
        if (unpack_take)
            group <= {buffer_out, group[143:16]};
        if (group_words == 4'd9 && hold_free)
            hold <= group;
        if (control_pending) begin
            if (!fifo_wr_full)
                fifo_wr_data <= control_word;
        end else if (emit) begin
            fifo_wr_data <= {entry_kind, entry_data};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= S_IDLE;
            load_id          <= 2'd0;
            slot             <= 6'd0;
            poleset          <= 4'd0;
            magic            <= 16'd0;
            nodes            <= 8'd0;
            lanes            <= 8'd0;
            poleset_count    <= 8'd0;
            header_words     <= 2'd0;
            size_step        <= 4'd0;
            matrix_entries   <= 16'd0;
            matrix_groups    <= 14'd0;
            comp_entries     <= 11'd0;
            poleset_entries  <= 12'd0;
            poleset_groups   <= 10'd0;
            poleset_offset   <= 14'd0;
            sets_offset      <= 14'd0;
            sets_end         <= 15'd0;
            lane_rows        <= 12'd0;
            poleset_start    <= 17'd0;
            header_ok        <= 1'b0;
            layout_ok        <= 1'b0;
            region           <= 1'b0;
            read_word        <= 17'd0;
            region_left      <= 17'd0;
            in_flight        <= 10'd0;
            cmd_pending      <= 1'b0;
            cmd_held         <= 12'd0;
            buffer_head      <= 9'd0;
            buffer_tail      <= 9'd0;
            buffer_count     <= 10'd0;
            buffer_out_valid <= 1'b0;
            group_words      <= 4'd0;
            hold_left        <= 3'd0;
            hold_entry       <= 2'd0;
            group_index      <= 14'd0;
            entry_index      <= 16'd0;
            hold_region      <= 1'b0;
            entries_left     <= 16'd0;
            control_pending  <= 1'b0;
            control_word     <= 38'd0;
            fifo_wr_en       <= 1'b0;
            loads_done       <= 16'd0;
            loads_failed     <= 16'd0;
            load_offer       <= 1'b0;
            taken            <= 1'b0;
        end else begin
            fifo_wr_en <= 1'b0;

            load_offer <= offer_now && !load_take && !taken;
            taken      <= load_take;

            // read requests and returns
            in_flight <= in_flight + (taken ? {3'd0, load_len} : 10'd0) - {9'd0, load_rd_valid};
            if (taken) begin
                read_word <= read_word + {10'd0, load_len};
                if (state == S_STREAM)
                    region_left <= region_left - {10'd0, load_len};
            end
            if (load_rd_valid)
                buffer_tail <= buffer_tail + 9'd1;
            buffer_count <= buffer_count + {9'd0, load_rd_valid && streaming} - {9'd0, pop};
            if (pop)
                buffer_head <= buffer_head + 9'd1;
            if (pop)
                buffer_out_valid <= 1'b1;
            else if (unpack_take)
                buffer_out_valid <= 1'b0;

            // assemble groups of nine words
            // a full group moves to the hold register in the same cycle as the
            // next word arrives, so unpacking keeps up with one word a cycle
            if (group_words == 4'd9 && hold_free) begin
                hold_left   <= 3'd4;
                hold_entry  <= 2'd0;
                group_words <= unpack_take ? 4'd1 : 4'd0;
                hold_region <= (group_index >= matrix_groups);
                entry_index <= (group_index >= matrix_groups)
                               ? {group_index - matrix_groups, 2'b00} : {group_index, 2'b00};
                group_index <= group_index + 14'd1;
            end else if (unpack_take) begin
                group_words <= group_words + 4'd1;
            end

            // emit entries, skipping the padding of a region's last group
            if (control_pending) begin
                if (!fifo_wr_full) begin
                    fifo_wr_en      <= 1'b1;
                    control_pending <= 1'b0;
                end
            end else if (emit) begin
                fifo_wr_en   <= entry_real;
                hold_entry   <= hold_entry + 2'd1;
                hold_left    <= hold_left - 3'd1;
                if (entry_real)
                    entries_left <= entries_left - 16'd1;
            end

            case (state)

            S_IDLE: begin
                buffer_count <= 10'd0;
                buffer_head  <= buffer_tail;
                if (start_cmd) begin
                    cmd_pending <= 1'b0;
                    load_id <= start_data[11:10];
                    slot    <= start_data[9:4];
                    poleset <= start_data[3:0];
                    if (!library_valid || peer_reset) begin
                        control_pending <= 1'b1;
                        control_word    <= {KIND_CONTROL, CTRL_ERROR, start_data[11:10], 11'd0,
                                            library_valid ? 3'd0 : CAUSE_LIBRARY, 6'd0, start_data[9:0]};
                        loads_failed    <= loads_failed + 16'd1;
                    end else begin
                        state        <= S_HEADER;
                        read_word    <= 17'd0;
                        header_words <= 2'd0;
                    end
                end
            end

            S_HEADER: begin
                if (load_rd_valid) begin
                    header_words <= header_words + 2'd1;
                    case (header_words)
                    2'd0: magic         <= rd_data;
                    2'd1: nodes         <= (rd_data[15:8] == 8'd0) ? rd_data[7:0] : 8'hFF;
                    2'd2: lanes         <= (rd_data[15:8] == 8'd0) ? rd_data[7:0] : 8'hFF;
                    default: begin
                        poleset_count <= (rd_data[15:8] == 8'd0) ? rd_data[7:0] : 8'hFF;
                        state         <= S_SIZES;
                        size_step     <= 4'd0;
                        matrix_entries <= 16'd0;
                        poleset_offset <= 14'd0;
                        sets_offset    <= 14'd0;
                    end
                    endcase
                end
            end

            S_SIZES: begin
                size_step <= size_step + 4'd1;
                if (size_step < 4'd8 && nodes[size_step[2:0]])
                    matrix_entries <= matrix_entries + ({8'd0, nodes} << size_step[2:0]);
                case (size_step)
                4'd0: begin
                    comp_entries <= {1'b0, nodes, 2'b00} + {2'b00, nodes, 1'b0};
                    lane_rows    <= {1'b0, lanes, 3'b000} + {3'b000, lanes, 1'b0};
                end
                4'd1: poleset_entries <= {1'b0, comp_entries} + 12'd1344;
                4'd2: poleset_groups  <= poleset_entries[11:2] + {9'd0, poleset_entries[1:0] != 2'b00};
                4'd3, 4'd4, 4'd5, 4'd6: begin
                    if (poleset[poleset_bit])
                        poleset_offset <= poleset_offset + ({4'd0, poleset_groups} << poleset_bit);
                    if (poleset_count[{1'b0, poleset_bit}])
                        sets_offset <= sets_offset + ({4'd0, poleset_groups} << poleset_bit);
                end
                4'd8: matrix_groups <= matrix_entries[15:2] + {13'd0, matrix_entries[1:0] != 2'b00};
                4'd9: begin
                    poleset_start <= {3'd0, matrix_groups + poleset_offset};
                    sets_end      <= {1'b0, matrix_groups} + {1'b0, sets_offset};
                end
                4'd10: begin
                    poleset_start <= 17'd64 + {poleset_start[13:0], 3'b000} + poleset_start;
                    header_ok <= (magic == SLOT_MAGIC) && (nodes != 8'd0) && (lanes <= 8'd13)
                                 && ({4'd0, nodes} <= lane_rows) && ({4'd0, nodes} + 12'd10 > lane_rows)
                                 && (poleset_count <= 8'd10)
                                 && ({4'd0, poleset} < poleset_count || !with_poleset);
                    // Every pole set that the header names must end before the
                    // pole numbers, or its reads would wrap inside the slot.
                    layout_ok <= sets_end <= SLOT_GROUPS;
                    state <= S_CHECK;
                end
                default: ;
                endcase
            end

            S_CHECK: begin
                if (!header_ok || !layout_ok) begin
                    control_pending <= 1'b1;
                    control_word    <= {KIND_CONTROL, CTRL_ERROR, load_id, 11'd0,
                                        (header_ok ? 3'd0 : CAUSE_FIELDS) | (layout_ok ? 3'd0 : CAUSE_LAYOUT),
                                        6'd0, slot, poleset};
                    loads_failed    <= loads_failed + 16'd1;
                    state           <= S_IDLE;
                end else begin
                    control_pending <= 1'b1;
                    control_word    <= {KIND_CONTROL, CTRL_START, load_id, 17'd0, with_poleset, lanes[3:0], nodes};
                    state           <= S_STREAM;
                    region          <= 1'b0;
                    read_word       <= 17'd64;
                    region_left     <= {matrix_groups, 3'b000} + {3'd0, matrix_groups};
                    buffer_count    <= 10'd0;
                    buffer_head     <= buffer_tail;
                    group_words     <= 4'd0;
                    group_index     <= 14'd0;
                    entries_left    <= matrix_entries + (with_poleset ? {4'd0, poleset_entries} : 16'd0);
                end
            end

            S_STREAM: begin
                if (region_left == 17'd0 && !load_offer && !taken && !region && with_poleset) begin
                    region      <= 1'b1;
                    read_word   <= poleset_start;
                    region_left <= {4'd0, poleset_groups, 3'b000} + {7'd0, poleset_groups};
                end
                if (entries_left == 16'd0 && !control_pending)
                    state <= S_FINISH;
            end

            S_FINISH: begin
                if (in_flight == 10'd0 && buffer_count == 10'd0) begin
                    control_pending <= 1'b1;
                    control_word    <= {KIND_CONTROL, CTRL_END, load_id, 30'd0};
                    loads_done      <= loads_done + 16'd1;
                    state           <= S_IDLE;
                end
            end

            S_FLUSH: begin
                // in-flight words are dropped before the next command is taken
                control_pending <= 1'b0;
                hold_left       <= 3'd0;
                group_words     <= 4'd0;
                buffer_out_valid <= 1'b0;
                if (in_flight == 10'd0 && !load_rd_valid && !taken)
                    state <= S_IDLE;
            end

            default: state <= S_IDLE;
            endcase

            // a start that arrives while an aborted load drains waits here
            if (cmd_valid && state != S_IDLE) begin
                cmd_pending <= 1'b1;
                cmd_held    <= cmd_data;
            end
            if (peer_reset)
                cmd_pending <= 1'b0;

            // CUT
            if (peer_reset && state != S_IDLE && state != S_FLUSH) begin
                state           <= S_FLUSH;
                region_left     <= 17'd0;
                control_pending <= 1'b0;
                hold_left       <= 3'd0;
                group_words     <= 4'd0;
                loads_failed    <= loads_failed + 16'd1;
            end
        end
    end

endmodule
