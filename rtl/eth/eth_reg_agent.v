// Register-bus sequencer in the executing domain: sequence check, replay store and bus master.
module eth_reg_agent #(
    parameter HAS_BULK    = 0,
    parameter ACK_TIMEOUT = 255
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        peer_reset,        // Ethernet transmit domain in reset, synchronized

    // requests from the Ethernet domain: {first, word}
    input  wire        request_valid,
    input  wire [32:0] request_data,

    // replies to the Ethernet domain
    output reg         reply_valid,
    output reg  [32:0] reply_data,
    input  wire        reply_busy,

    // register bus
    output reg         reg_req,
    output reg         reg_write,
    output reg  [15:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_ack,

    // bulk transfer opened by the last bulk-open request
    output reg         transfer_open,
    output reg  [31:0] transfer_number
);

    localparam OP_OPEN      = 8'd1;
    localparam OP_READ      = 8'd2;
    localparam OP_WRITE     = 8'd3;
    localparam OP_BULK_OPEN = 8'd4;

    localparam ST_OK           = 8'd0;
    localparam ST_RESTARTED    = 8'd1;
    localparam ST_NO_SESSION   = 8'd2;
    localparam ST_WRONG_NUMBER = 8'd3;
    localparam ST_NO_ACK       = 8'd5;
    localparam ST_BAD_REQUEST  = 8'd6;

    localparam S_IDLE    = 3'd0;
    localparam S_HEADER  = 3'd1;
    localparam S_DATA    = 3'd2;
    localparam S_DECIDE  = 3'd3;
    localparam S_EXECUTE = 3'd4;
    localparam S_REPLY   = 3'd5;

    // WORD STORE
    // Two banks of 256 words. The stored reply keeps its bank while the next
    // request fills the other, so a request cut by a reset cannot spoil it.
    reg         store_write;
    reg  [8:0]  store_write_addr;
    reg  [31:0] store_write_data;
    reg  [8:0]  store_read_addr;
    wire [31:0] store_q;

    // The store uses the block RAM output register, so a word is read two
    // cycles after its address.
    eth_ebr #(.WIDTH(16)) store_high (
        .clk(clk), .write_enable(store_write), .write_addr({2'b00, store_write_addr}),
        .write_data(store_write_data[31:16]), .read_addr({2'b00, store_read_addr}),
        .read_data(store_q[31:16]));

    eth_ebr #(.WIDTH(16)) store_low (
        .clk(clk), .write_enable(store_write), .write_addr({2'b00, store_write_addr}),
        .write_data(store_write_data[15:0]), .read_addr({2'b00, store_read_addr}),
        .read_data(store_q[15:0]));

    // SEQUENCE STATE
    reg         restarted;          // no session open since this domain's reset
    reg  [31:0] last_number;
    reg  [31:0] next_number;        // last_number + 1, kept beside it
    reg         stored_bank;
    reg  [31:0] stored_header;      // op, status, words done
    reg  [31:0] stored_echo;

    // REQUEST
    reg  [2:0]  state;
    reg  [1:0]  header_index;
    reg  [31:0] number;
    reg  [7:0]  op;
    reg  [15:0] address;
    reg  [31:0] argument;
    reg  [8:0]  count;
    reg  [8:0]  index;
    reg  [8:0]  index_plus;         // index + 1, one cycle behind index
    reg         index_last;         // index + 1 == count, one cycle behind
    reg  [7:0]  wait_cycles;
    reg         waiting;
    reg  [1:0]  fetched;            // cycles since the write word was addressed
    reg         peer_lost;

    // REPLY
    reg  [31:0] reply_header;
    reg  [31:0] reply_echo;
    reg         reply_stored;
    reg  [8:0]  reply_words;
    reg  [9:0]  reply_index;
    reg  [1:0]  reply_settle;       // cycles since the read address followed reply_index

    wire        first_word  = request_valid && request_data[32];
    wire        work_bank   = ~stored_bank;
    wire [9:0]  reply_total = 10'd4 + {1'b0, reply_words};
    wire        reply_send  = !reply_busy && !reply_valid && reply_settle == 2'd3;
    wire        bus_access  = !(op == OP_BULK_OPEN || (op != OP_READ && op != OP_WRITE) || count == 9'd0);

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= S_IDLE;
            restarted        <= 1'b1;
            last_number      <= 32'd0;
            next_number      <= 32'd1;
            stored_bank      <= 1'b0;
            stored_header    <= 32'd0;
            stored_echo      <= 32'd0;
            header_index     <= 2'd0;
            count            <= 9'd0;
            index            <= 9'd0;
            index_plus       <= 9'd1;
            index_last       <= 1'b0;
            wait_cycles      <= 8'd0;
            waiting          <= 1'b0;
            fetched          <= 2'd0;
            peer_lost        <= 1'b0;
            reply_stored     <= 1'b0;
            reply_words      <= 9'd0;
            reply_index      <= 10'd0;
            reply_settle     <= 2'd0;
            reply_valid      <= 1'b0;
            reg_req          <= 1'b0;
            reg_write        <= 1'b0;
            store_write      <= 1'b0;
            transfer_open    <= 1'b0;
            transfer_number  <= 32'd0;
        end else begin
            store_write <= 1'b0;
            reg_req     <= 1'b0;
            reply_valid <= 1'b0;

            if (peer_reset)
                peer_lost <= 1'b1;

            // Request words and bus acknowledges come at least two cycles
            // after index moves, so these may trail it by one cycle.
            index_plus <= index + 9'd1;
            index_last <= index + 9'd1 == count;

            case (state)
            // COLLECT
            // A first word always starts a new request. Words that arrive
            // while a request executes or replies are dropped, and the
            // Ethernet side times out and lets the host repeat.
            S_IDLE, S_HEADER, S_DATA: begin
                if (first_word) begin
                    state        <= S_HEADER;
                    header_index <= 2'd1;
                    peer_lost    <= peer_reset;
                end else if (peer_reset)
                    state <= S_IDLE;
                else if (request_valid && state == S_HEADER) begin
                    header_index <= header_index + 2'd1;
                    if (header_index != 2'd1) begin
                        count    <= request_data[8:0];
                        index    <= 9'd0;
                        state    <= (op == OP_WRITE) ? S_DATA : S_DECIDE;
                    end
                end else if (request_valid && state == S_DATA) begin
                    store_write      <= 1'b1;
                    index            <= index_plus;
                    if (index_last)
                        state <= S_DECIDE;
                end
            end

            // SEQUENCE CHECK
            S_DECIDE: begin
                index        <= 9'd0;
                waiting      <= 1'b0;
                fetched      <= 2'd0;
                reply_index  <= 10'd0;
                reply_settle <= 2'd0;
                reply_stored <= 1'b0;
                reply_words  <= 9'd0;
                if (op == OP_OPEN) begin
                    // An open after this domain's reset takes the host's number
                    // as the last executed one, so no packet from before the
                    // reset can match the next number.
                    if (restarted) begin
                        last_number  <= number;
                        next_number  <= number + 32'd1;
                        restarted    <= 1'b0;
                    end
                    state <= S_REPLY;
                end else if (restarted) begin
                    state        <= S_REPLY;
                end else if (number == last_number) begin
                    reply_stored <= 1'b1;
                    reply_words  <= (stored_header[31:24] == OP_READ) ? stored_header[8:0] : 9'd0;
                    state        <= S_REPLY;
                end else if (number == next_number) begin
                    state <= S_EXECUTE;
                end else begin
                    state        <= S_REPLY;
                end
            end

            // EXECUTE
            S_EXECUTE: begin
                if (!bus_access) begin
                    if (op == OP_BULK_OPEN && HAS_BULK != 0) begin
                        transfer_open   <= 1'b1;
                        transfer_number <= argument;
                        stored_header   <= {op, ST_OK, 16'd0};
                    end else
                        stored_header <= {op, ST_BAD_REQUEST, 16'd0};
                    stored_echo  <= argument;
                    stored_bank  <= work_bank;
                    last_number  <= number;
                    next_number  <= number + 32'd1;
                    reply_stored <= 1'b1;
                    state        <= S_REPLY;
                end else if (!waiting) begin
                    if (fetched != 2'd3)
                        fetched <= fetched + 2'd1;
                    if (op == OP_READ || fetched == 2'd3) begin
                        reg_req     <= 1'b1;
                        reg_write   <= (op == OP_WRITE);
                        waiting     <= 1'b1;
                        wait_cycles <= 8'd0;
                    end
                end else if (reg_ack || wait_cycles == ACK_TIMEOUT[7:0]) begin
                    waiting <= 1'b0;
                    fetched <= 2'd0;
                    if (reg_ack && op == OP_READ) begin
                        store_write      <= 1'b1;
                    end
                    if (!reg_ack || index_last) begin
                        stored_header <= {op, reg_ack ? ST_OK : ST_NO_ACK,
                                          7'd0, reg_ack ? index_plus : index};
                        stored_echo   <= {16'd0, address};
                        stored_bank   <= work_bank;
                        last_number   <= number;
                        next_number   <= number + 32'd1;
                        reply_stored  <= 1'b1;
                        reply_words   <= (op == OP_READ) ? (reg_ack ? index_plus : index) : 9'd0;
                        state         <= S_REPLY;
                    end else
                        index <= index_plus;
                end else
                    wait_cycles <= wait_cycles + 8'd1;
            end

            // REPLY
            // Words are number, header, last executed number, echo, then the
            // read data of the stored bank. A reset of the Ethernet side drops
            // the reply and leaves the stored one in place.
            S_REPLY: begin
                if (peer_lost || peer_reset)
                    state <= S_IDLE;
                else if (reply_send) begin
                    reply_valid  <= 1'b1;
                    reply_settle <= 2'd0;
                    reply_index  <= reply_index + 10'd1;
                end else if (reply_index == reply_total)
                    state <= S_IDLE;
                else if (reply_settle != 2'd3)
                    reply_settle <= reply_settle + 2'd1;
            end

            default:
                state <= S_IDLE;
            endcase
        end

    // REQUEST AND REPLY DATA
    // Each of these registers is loaded before it is used, under the same
    // conditions as in the sequencer above, so none of them has a reset. The
    // store address and data follow every cycle and matter only with
    // store_write, which keeps the state decode off the data path.
    always @(posedge clk) begin
        store_write_addr <= {work_bank, index[7:0]};
        store_write_data <= (state == S_EXECUTE) ? reg_rdata : request_data[31:0];

        case (state)
        S_IDLE, S_HEADER, S_DATA:
            if (first_word)
                number <= request_data[31:0];
            else if (!peer_reset && request_valid && state == S_HEADER) begin
                if (header_index == 2'd1) begin
                    op      <= request_data[31:24];
                    address <= request_data[15:0];
                end else
                    argument <= request_data[31:0];
            end

        S_DECIDE: begin
            reply_echo <= argument;
            if (op == OP_OPEN)
                reply_header <= {op, restarted ? ST_RESTARTED : ST_OK, 16'd0};
            else if (restarted)
                reply_header <= {op, ST_NO_SESSION, 16'd0};
            else if (number != last_number && number != next_number)
                reply_header <= {op, ST_WRONG_NUMBER, 16'd0};
        end

        // the write data word is addressed three cycles before the request
        S_EXECUTE:
            if (bus_access && !waiting) begin
                store_read_addr <= {work_bank, index[7:0]};
                if (op == OP_READ || fetched == 2'd3) begin
                    reg_addr  <= address + {7'd0, index};
                    reg_wdata <= store_q;
                end
            end

        S_REPLY: begin
            store_read_addr <= {stored_bank, reply_index[7:0] - 8'd4};
            if (!peer_lost && !peer_reset && reply_send)
                case (reply_index)
                10'd0:   reply_data <= {1'b1, number};
                10'd1:   reply_data <= {1'b0, reply_stored ? stored_header : reply_header};
                10'd2:   reply_data <= {1'b0, last_number};
                10'd3:   reply_data <= {1'b0, reply_stored ? stored_echo : reply_echo};
                default: reply_data <= {1'b0, store_q};
                endcase
        end

        default: ;
        endcase
    end

endmodule
