// SDR SDRAM command engine that streams single-word bursts through open rows.
module sdram_ctrl #(
    parameter INIT_CYCLES    = 20000,  // 200 us power-up wait
    parameter INIT_REFRESHES = 8,
    parameter REFRESH_CYCLES = 780,    // under 7.8125 us at 100 MHz
    parameter T_RCD          = 2,
    parameter T_RP           = 2,
    parameter T_RAS          = 5,
    parameter T_RC           = 7,
    parameter T_RFC          = 7,
    parameter T_WR           = 2,
    parameter T_RRD          = 2,
    parameter T_MRD          = 2,
    parameter CAS_LATENCY    = 2,
    parameter READ_DELAY     = 6       // decision cycle to rd_valid, set by the pads
) (
    input             clk,
    input             rst,

    // piece request
    input             req_valid,
    input             req_write,
    input      [23:0] req_addr,        // word address
    input      [6:0]  req_len,         // 1 to 64 words, never across a row
    input      [1:0]  req_port,
    output            req_take,
    output     [1:0]  cur_port,

    // data
    output            wr_take,
    input      [15:0] wr_data,
    output reg        rd_valid,
    output reg [1:0]  rd_port,
    output reg [15:0] rd_data,

    output reg        init_done,
    output reg        refresh_pulse,
    output reg        powered,         // power-up wait over, the SDRAM takes commands

    // pad side
    output reg        pad_cke,
    output reg [3:0]  pad_cmd,         // cs_n, ras_n, cas_n, we_n
    output reg [1:0]  pad_ba,
    output reg [12:0] pad_a,
    output reg [15:0] pad_dq_out,
    output reg        pad_dq_oe,
    input      [15:0] pad_dq_in
);

    // COMMANDS
    localparam [3:0] CMD_NOP   = 4'b0111;
    localparam [3:0] CMD_ACT   = 4'b0011;
    localparam [3:0] CMD_READ  = 4'b0101;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_PRE   = 4'b0010;
    localparam [3:0] CMD_REF   = 4'b0001;
    localparam [3:0] CMD_MRS   = 4'b0000;

    // Burst length 1, sequential, CAS latency, single-location writes
    localparam [12:0] MODE_WORD = {6'b000000, CAS_LATENCY[2:0], 4'b0000};

    localparam [3:0] S_POWERUP  = 4'd0;
    localparam [3:0] S_INIT_PRE = 4'd1;
    localparam [3:0] S_INIT_REF = 4'd2;
    localparam [3:0] S_INIT_MRS = 4'd3;
    localparam [3:0] S_IDLE     = 4'd4;
    localparam [3:0] S_REF_PRE  = 4'd5;
    localparam [3:0] S_REF      = 4'd6;
    localparam [3:0] S_OPEN     = 4'd7;
    localparam [3:0] S_BURST    = 4'd8;
    localparam [3:0] S_LOOKUP   = 4'd9;

    reg  [3:0]  state;
    reg  [14:0] wait_count;
    reg  [3:0]  init_refreshes;

    // REFRESH TIMER
    reg  [9:0]  refresh_timer;
    reg  [3:0]  refresh_due;
    wire        refresh_tick = (refresh_timer == 10'd0);
    wire        refresh_done;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            refresh_timer <= REFRESH_CYCLES[9:0] - 10'd1;
            refresh_due   <= 4'd0;
        end else begin
            refresh_timer <= refresh_tick ? REFRESH_CYCLES[9:0] - 10'd1 : refresh_timer - 10'd1;
            if (!init_done)
                refresh_due <= 4'd0;
            else if (refresh_tick && !refresh_done)
                refresh_due <= refresh_due + 4'd1;
            else if (!refresh_tick && refresh_done)
                refresh_due <= refresh_due - 4'd1;
        end
    end

    // BANK STATE
    reg  [3:0]  bank_open;
    reg  [12:0] bank_row [0:3];
    reg  [3:0]  pre_wait [0:3];    // until PRE is legal (tRAS, tWR)
    reg  [3:0]  act_wait [0:3];    // until ACT is legal (tRC, tRP)
    reg  [3:0]  rrd_wait;
    reg  [3:0]  col_wait;          // tRCD, tRFC, tMRD
    reg  [3:0]  turn_wait;         // read data off the bus before a write

    // PIECE
    reg         piece_write;
    reg  [1:0]  piece_bank;
    reg  [12:0] piece_row;
    reg  [8:0]  piece_col;
    reg  [6:0]  piece_left;
    reg  [1:0]  piece_port;

    assign cur_port = piece_port;

    wire [3:0]  pre_ready;
    wire [3:0]  act_ready;
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_ready
            assign pre_ready[b] = (pre_wait[b] == 4'd0);
            assign act_ready[b] = (act_wait[b] == 4'd0);
        end
    endgenerate

    // The row-hit flag is formed in the cycle after a piece is taken and set by
    // its ACTIVE, which keeps the bank-row compare off the grant and column paths.
    reg         row_hit;
    wire        col_ready = (col_wait == 4'd0) && (!piece_write || turn_wait == 4'd0);
    wire        all_closed_ready = (&act_ready) && (col_wait == 4'd0);
    assign      refresh_done = (state == S_REF) && all_closed_ready;

    wire        in_idle   = (state == S_IDLE);
    wire        start_ref = in_idle && (refresh_due != 4'd0);
    wire        accept    = in_idle && init_done && !start_ref && req_valid;
    assign req_take = accept;

    wire        issue_col = ((state == S_OPEN) && row_hit && col_ready) || (state == S_BURST);
    assign wr_take = issue_col && piece_write;

    // COMMAND SEQUENCER
    integer i;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_POWERUP;
            wait_count     <= INIT_CYCLES[14:0];
            init_refreshes <= 4'd0;
            init_done      <= 1'b0;
            refresh_pulse  <= 1'b0;
            powered        <= 1'b0;
            pad_cke        <= 1'b0;
            pad_cmd        <= CMD_NOP;
            pad_ba         <= 2'd0;
            pad_a          <= 13'd0;
            pad_dq_out     <= 16'd0;
            pad_dq_oe      <= 1'b0;
            bank_open      <= 4'd0;
            rrd_wait       <= 4'd0;
            col_wait       <= 4'd0;
            turn_wait      <= 4'd0;
            piece_write    <= 1'b0;
            piece_bank     <= 2'd0;
            piece_row      <= 13'd0;
            piece_col      <= 9'd0;
            piece_left     <= 7'd0;
            piece_port     <= 2'd0;
            row_hit        <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                bank_row[i] <= 13'd0;
                pre_wait[i] <= 4'd0;
                act_wait[i] <= 4'd0;
            end
        end else begin
            pad_cke       <= 1'b1;
            pad_cmd       <= CMD_NOP;
            pad_dq_oe     <= 1'b0;
            refresh_pulse <= 1'b0;

            if (rrd_wait != 4'd0)  rrd_wait  <= rrd_wait - 4'd1;
            if (col_wait != 4'd0)  col_wait  <= col_wait - 4'd1;
            if (turn_wait != 4'd0) turn_wait <= turn_wait - 4'd1;
            for (i = 0; i < 4; i = i + 1) begin
                if (pre_wait[i] != 4'd0) pre_wait[i] <= pre_wait[i] - 4'd1;
                if (act_wait[i] != 4'd0) act_wait[i] <= act_wait[i] - 4'd1;
            end

            case (state)

            // POWER-UP AND MODE
            S_POWERUP: begin
                if (wait_count == 15'd0)
                    state <= S_INIT_PRE;
                else
                    wait_count <= wait_count - 15'd1;
            end

            S_INIT_PRE: begin
                pad_cmd   <= CMD_PRE;
                pad_a[10] <= 1'b1;
                powered   <= 1'b1;
                for (i = 0; i < 4; i = i + 1)
                    act_wait[i] <= T_RP[3:0] - 4'd1;
                state <= S_INIT_REF;
            end

            S_INIT_REF: begin
                if (all_closed_ready) begin
                    if (init_refreshes == INIT_REFRESHES[3:0]) begin
                        state <= S_INIT_MRS;
                    end else begin
                        pad_cmd        <= CMD_REF;
                        col_wait       <= T_RFC[3:0] - 4'd1;
                        init_refreshes <= init_refreshes + 4'd1;
                    end
                end
            end

            S_INIT_MRS: begin
                pad_cmd  <= CMD_MRS;
                pad_ba   <= 2'd0;
                pad_a    <= MODE_WORD;
                col_wait <= T_MRD[3:0] - 4'd1;
                for (i = 0; i < 4; i = i + 1)
                    act_wait[i] <= T_MRD[3:0] - 4'd1;
                state    <= S_IDLE;
            end

            // ARBITRATION POINT
            S_IDLE: begin
                if (col_wait == 4'd0)
                    init_done <= 1'b1;
                if (start_ref) begin
                    state <= S_REF_PRE;
                end else if (accept) begin
                    piece_write <= req_write;
                    piece_col   <= req_addr[8:0];
                    piece_bank  <= req_addr[10:9];
                    piece_row   <= req_addr[23:11];
                    piece_left  <= req_len;
                    piece_port  <= req_port;
                    state       <= S_LOOKUP;
                end
            end

            // AUTO REFRESH
            S_REF_PRE: begin
                if (bank_open == 4'd0) begin
                    state <= S_REF;
                end else if (&pre_ready) begin
                    pad_cmd   <= CMD_PRE;
                    pad_a[10] <= 1'b1;
                    bank_open <= 4'd0;
                    for (i = 0; i < 4; i = i + 1)
                        act_wait[i] <= (act_wait[i] > T_RP[3:0] - 4'd1) ? act_wait[i] - 4'd1 : T_RP[3:0] - 4'd1;
                    state <= S_REF;
                end
            end

            S_REF: begin
                if (all_closed_ready) begin
                    pad_cmd       <= CMD_REF;
                    col_wait      <= T_RFC[3:0] - 4'd1;
                    for (i = 0; i < 4; i = i + 1)
                        act_wait[i] <= T_RFC[3:0] - 4'd1;
                    refresh_pulse <= 1'b1;
                    state         <= S_IDLE;
                end
            end

            // ROW OPEN
            S_LOOKUP: begin
                row_hit <= bank_open[piece_bank] && (bank_row[piece_bank] == piece_row);
                state   <= S_OPEN;
            end

            S_OPEN: begin
                if (!row_hit) begin
                    if (bank_open[piece_bank]) begin
                        if (pre_ready[piece_bank]) begin
                            pad_cmd   <= CMD_PRE;
                            pad_ba    <= piece_bank;
                            pad_a[10] <= 1'b0;
                            bank_open[piece_bank] <= 1'b0;
                            if (act_wait[piece_bank] < T_RP[3:0])
                                act_wait[piece_bank] <= T_RP[3:0] - 4'd1;
                            else
                                act_wait[piece_bank] <= act_wait[piece_bank] - 4'd1;
                        end
                    end else if (act_ready[piece_bank] && rrd_wait == 4'd0) begin
                        pad_cmd  <= CMD_ACT;
                        pad_ba   <= piece_bank;
                        pad_a    <= piece_row;
                        row_hit  <= 1'b1;
                        bank_open[piece_bank] <= 1'b1;
                        bank_row[piece_bank]  <= piece_row;
                        pre_wait[piece_bank]  <= T_RAS[3:0] - 4'd1;
                        act_wait[piece_bank]  <= T_RC[3:0] - 4'd1;
                        rrd_wait <= T_RRD[3:0] - 4'd1;
                        col_wait <= T_RCD[3:0] - 4'd1;
                    end
                end
            end

            default: ;
            endcase

            // COLUMN COMMANDS
            if (issue_col) begin
                pad_cmd    <= piece_write ? CMD_WRITE : CMD_READ;
                pad_ba     <= piece_bank;
                pad_a      <= {4'b0000, piece_col};
                pad_dq_out <= wr_data;
                pad_dq_oe  <= piece_write;
                piece_col  <= piece_col + 9'd1;
                piece_left <= piece_left - 7'd1;
                if (piece_write) begin
                    if (pre_wait[piece_bank] < T_WR[3:0])
                        pre_wait[piece_bank] <= T_WR[3:0] - 4'd1;
                    else
                        pre_wait[piece_bank] <= pre_wait[piece_bank] - 4'd1;
                end else begin
                    turn_wait <= CAS_LATENCY[3:0] + 4'd1;
                end
                state <= (piece_left == 7'd1) ? S_IDLE : S_BURST;
            end
        end
    end

    // READ RETURN
    reg [READ_DELAY-1:0] rd_pipe_valid;
    reg [2*READ_DELAY-3:0] rd_pipe_port;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rd_pipe_valid <= {READ_DELAY{1'b0}};
            rd_pipe_port  <= {(2*READ_DELAY-2){1'b0}};
            rd_valid      <= 1'b0;
            rd_port       <= 2'd0;
            rd_data       <= 16'd0;
        end else begin
            rd_pipe_valid <= {rd_pipe_valid[READ_DELAY-2:0], issue_col && !piece_write};
            rd_pipe_port  <= {rd_pipe_port[2*READ_DELAY-5:0], piece_port};
            rd_valid      <= rd_pipe_valid[READ_DELAY-2];
            rd_port       <= rd_pipe_port[2*READ_DELAY-3:2*READ_DELAY-4];
            rd_data       <= pad_dq_in;
        end
    end

endmodule
