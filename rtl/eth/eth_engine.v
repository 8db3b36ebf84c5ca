// Host-link controller: answers ARP, forwards register and bulk requests to their domains and builds the replies.
module eth_engine #(
    parameter [47:0] MAC_ADDRESS   = 48'h024D52540001,
    parameter [31:0] IP_ADDRESS    = 32'hC0A80A02,
    parameter [15:0] REG_PORT      = 16'd50000,
    parameter [15:0] BULK_PORT     = 16'd50001,
    parameter        REPLY_TIMEOUT = 262143
) (
    input  wire        clk,
    input  wire        rst,

    // received frames
    input  wire        frame_ready,
    input  wire        frame_slot,
    input  wire [1:0]  frame_kind,
    input  wire [47:0] frame_mac,
    input  wire [31:0] frame_ip,
    input  wire [15:0] frame_port,
    input  wire [15:0] frame_length,
    output reg         frame_release,
    output reg  [10:0] rx_addr,
    input  wire [15:0] rx_data,

    // executing domains, 0 solver and 1 SDRAM
    input  wire [1:0]  port_reset,          // domain in reset, synchronized
    output reg  [1:0]  request_valid,
    output reg  [32:0] request_data,
    input  wire [1:0]  request_busy,
    input  wire [1:0]  reply_valid,
    input  wire [32:0] reply_data_solver,
    input  wire [32:0] reply_data_sdram,

    // bulk crossing
    output reg         command_wr_en,
    output reg  [17:0] command_wr_data,
    input  wire        command_wr_full,
    output wire        result_rd_en,
    input  wire [17:0] result_rd_data,
    input  wire        result_rd_empty,

    // transmit MAC
    output reg         tx_start,
    output reg  [10:0] tx_length,
    input  wire        tx_busy,
    input  wire [9:0]  tx_read_addr,
    output wire [15:0] tx_read_data,

    output reg         host_request,        // one cycle per register-port request
    output reg  [1:0]  session_open
);

    // CODES
    localparam KIND_ARP  = 2'd1;
    localparam KIND_REG  = 2'd2;

    localparam OP_OPEN      = 8'd1;
    localparam OP_READ      = 8'd2;
    localparam OP_WRITE     = 8'd3;
    localparam OP_BULK_OPEN = 8'd4;
    localparam BULK_READ    = 8'd1;
    localparam BULK_WRITE   = 8'd2;

    localparam ST_OK          = 8'd0;
    localparam ST_RESTARTED   = 8'd1;
    localparam ST_NO_SESSION  = 8'd2;
    localparam ST_PORT_RESET  = 8'd4;
    localparam ST_BAD_REQUEST = 8'd6;

    localparam TAG_DATA   = 2'd0;
    localparam TAG_HEADER = 2'd1;
    localparam TAG_STATUS = 2'd2;
    localparam TAG_DROP   = 2'd3;

    localparam B_IDLE       = 0;
    localparam B_FETCH_HI   = 1;
    localparam B_FETCH_LO   = 2;
    localparam B_FETCH_TAKE = 3;
    localparam B_FETCH_DONE = 4;
    localparam B_REG_HEAD   = 5;
    localparam B_REG_CHECK  = 6;
    localparam B_REG_SEND   = 7;
    localparam B_REG_WAIT   = 8;
    localparam B_BULK_HEAD  = 9;
    localparam B_BULK_CHECK = 10;
    localparam B_BULK_CMD   = 11;
    localparam B_BULK_DATA  = 12;
    localparam B_BULK_WAIT  = 13;
    localparam B_LOCAL      = 14;
    localparam B_SUM        = 15;
    localparam B_FOLD       = 16;
    localparam B_HEADER     = 17;
    localparam B_SEND       = 18;
    localparam B_DROP       = 19;
    localparam B_FETCH_WAIT = 20;
    localparam B_BULK_PRIME = 21;
    localparam B_SUM_LENGTH = 22;
    localparam B_COMPLEMENT = 23;

    localparam [23:0] E_IDLE       = 24'h000001;
    localparam [23:0] E_FETCH_HI   = 24'h000002;
    localparam [23:0] E_FETCH_LO   = 24'h000004;
    localparam [23:0] E_FETCH_TAKE = 24'h000008;
    localparam [23:0] E_FETCH_DONE = 24'h000010;
    localparam [23:0] E_REG_HEAD   = 24'h000020;
    localparam [23:0] E_REG_CHECK  = 24'h000040;
    localparam [23:0] E_REG_SEND   = 24'h000080;
    localparam [23:0] E_REG_WAIT   = 24'h000100;
    localparam [23:0] E_BULK_HEAD  = 24'h000200;
    localparam [23:0] E_BULK_CHECK = 24'h000400;
    localparam [23:0] E_BULK_CMD   = 24'h000800;
    localparam [23:0] E_BULK_DATA  = 24'h001000;
    localparam [23:0] E_BULK_WAIT  = 24'h002000;
    localparam [23:0] E_LOCAL      = 24'h004000;
    localparam [23:0] E_SUM        = 24'h008000;
    localparam [23:0] E_FOLD       = 24'h010000;
    localparam [23:0] E_HEADER     = 24'h020000;
    localparam [23:0] E_SEND       = 24'h040000;
    localparam [23:0] E_DROP       = 24'h080000;
    localparam [23:0] E_FETCH_WAIT = 24'h100000;
    localparam [23:0] E_BULK_PRIME = 24'h200000;
    localparam [23:0] E_SUM_LENGTH = 24'h400000;
    localparam [23:0] E_COMPLEMENT = 24'h800000;

    // IP header words that do not depend on the request, summed once
    localparam [19:0] HEADER_CONSTANT = 20'h04500 + 20'h04000 + 20'h04011 + 20'd28 +
                                        {4'd0, IP_ADDRESS[31:16]} + {4'd0, IP_ADDRESS[15:0]};

    // TRANSMIT BUFFER
    // The whole frame is built here, headers last because the lengths and
    // the IP checksum are known only at the end.
    reg         tx_we;
    reg  [9:0]  tx_waddr;
    reg  [15:0] tx_wdata;

    eth_ebr #(.WIDTH(16)) tx_buffer (
        .clk(clk), .write_enable(tx_we), .write_addr({1'b0, tx_waddr}), .write_data(tx_wdata),
        .read_addr({1'b0, tx_read_addr}), .read_data(tx_read_data));

    // REQUEST FIELDS
    reg  [23:0] state;              // one-hot
    reg  [23:0] fetch_return;
    reg  [1:0]  kind;
    reg         slot;
    reg  [47:0] peer_mac;
    reg  [31:0] peer_ip;
    reg  [15:0] peer_port;
    reg  [15:0] payload_data_bytes; // payload length less the 12 header bytes
    reg  [9:0]  word_index;        // 32-bit payload word being fetched
    reg  [31:0] fetched;
    reg  [31:0] number;
    reg  [7:0]  op;
    reg  [15:0] address;
    reg  [31:0] argument;
    reg  [8:0]  count;
    reg         domain;
    reg  [9:0]  sent;
    reg  [7:0]  status;
    reg         is_open, is_read, is_write, is_bulk_open;
    reg  [9:0]  send_last;          // index of the last request word

    // REQUEST CHECKS
    // Computed from the fetched word while it is taken, one state ahead of
    // their use, to keep the adders and compares off the decision path.
    reg         short_ok;           // no data after the three header words
    reg         count_ok;           // 1 to 256 words inside one block
    reg         write_length_ok;
    reg         bulk_length_ok;
    reg         bulk_address_ok;

    wire [12:0] block_end = {1'b0, address[11:0]} + {4'd0, fetched[8:0]};

    // REPLY CAPTURE
    reg         reply_pending;
    reg  [32:0] reply_word;
    reg  [9:0]  reply_index;
    reg  [17:0] wait_cycles;
    reg         wait_over;          // wait_cycles has reached the timeout
    reg         reply_is_number;
    reg         reply_is_echo;
    reg         reply_op_ok;
    reg  [9:0]  reply_end;
    reg         second_half;
    reg  [15:0] low_half;

    wire [32:0] reply_in = domain ? reply_data_sdram : reply_data_solver;

    // BULK
    reg  [9:0]  bulk_words;
    reg  [9:0]  bulk_index;
    reg         bulk_last;          // bulk_index + 1 == bulk_words, one cycle late
    reg  [2:0]  command_index;
    reg         bulk_pair;
    reg  [3:0]  bulk_serial;        // command number carried back by its result
    reg         result_held;
    reg  [17:0] result_word;

    // Results that arrive outside a bulk wait are stale and are drained.
    assign result_rd_en = !result_rd_empty && !state[B_BULK_CMD] && !state[B_BULK_DATA];
    wire [1:0]  result_tag     = result_word[17:16];
    wire        result_current = result_word[7:4] == bulk_serial;
    wire [10:0] bulk_base      = {slot, 10'd27};

    // HEADER
    reg  [4:0]  header_index;
    reg  [10:0] udp_bytes;
    reg  [19:0] checksum_sum;
    reg  [16:0] checksum_fold;
    reg  [15:0] checksum;
    reg  [15:0] ip_total;
    reg  [15:0] udp_total;
    wire [15:0] own_port  = (kind == KIND_REG) ? REG_PORT : BULK_PORT;
    reg  [15:0] header_word;

    always @* begin
        header_word = 16'd0;
        case (header_index)
        5'd0:  header_word = peer_mac[47:32];
        5'd1:  header_word = peer_mac[31:16];
        5'd2:  header_word = peer_mac[15:0];
        5'd3:  header_word = MAC_ADDRESS[47:32];
        5'd4:  header_word = MAC_ADDRESS[31:16];
        5'd5:  header_word = MAC_ADDRESS[15:0];
        5'd6:  header_word = (kind == KIND_ARP) ? 16'h0806 : 16'h0800;
        default:
            if (kind == KIND_ARP)
                case (header_index)
                5'd7:  header_word = 16'h0001;
                5'd8:  header_word = 16'h0800;
                5'd9:  header_word = 16'h0604;
                5'd10: header_word = 16'h0002;
                5'd11: header_word = MAC_ADDRESS[47:32];
                5'd12: header_word = MAC_ADDRESS[31:16];
                5'd13: header_word = MAC_ADDRESS[15:0];
                5'd14: header_word = IP_ADDRESS[31:16];
                5'd15: header_word = IP_ADDRESS[15:0];
                5'd16: header_word = peer_mac[47:32];
                5'd17: header_word = peer_mac[31:16];
                5'd18: header_word = peer_mac[15:0];
                5'd19: header_word = peer_ip[31:16];
                default: header_word = peer_ip[15:0];
                endcase
            else
                case (header_index)
                5'd7:  header_word = 16'h4500;
                5'd8:  header_word = ip_total;
                5'd9:  header_word = 16'h0000;
                5'd10: header_word = 16'h4000;         // DF
                5'd11: header_word = 16'h4011;         // TTL 64, UDP
                5'd12: header_word = checksum;
                5'd13: header_word = IP_ADDRESS[31:16];
                5'd14: header_word = IP_ADDRESS[15:0];
                5'd15: header_word = peer_ip[31:16];
                5'd16: header_word = peer_ip[15:0];
                5'd17: header_word = own_port;
                5'd18: header_word = peer_port;
                5'd19: header_word = udp_total;
                default: header_word = 16'h0000;      // no UDP checksum
                endcase
        endcase
    end

    // PAYLOAD FETCH
    // 32-bit word word_index of the UDP payload, which starts at byte 42
    // (buffer word 21). The buffer answers three cycles after the address.
    wire [10:0] payload_word = {slot, 10'd21} + {word_index, 1'b0};

    always @(posedge clk or posedge rst)
        if (rst) begin
            state            <= E_IDLE;
            fetch_return     <= E_IDLE;
            kind             <= 2'd0;
            slot             <= 1'b0;
            peer_mac         <= 48'd0;
            peer_ip          <= 32'd0;
            peer_port        <= 16'd0;
            payload_data_bytes <= 16'd0;
            word_index       <= 10'd0;
            fetched          <= 32'd0;
            number           <= 32'd0;
            op               <= 8'd0;
            address          <= 16'd0;
            argument         <= 32'd0;
            count            <= 9'd0;
            domain           <= 1'b0;
            sent             <= 10'd0;
            status           <= 8'd0;
            is_open          <= 1'b0;
            is_read          <= 1'b0;
            is_write         <= 1'b0;
            is_bulk_open     <= 1'b0;
            send_last        <= 10'd0;
            short_ok         <= 1'b0;
            count_ok         <= 1'b0;
            write_length_ok  <= 1'b0;
            bulk_length_ok   <= 1'b0;
            bulk_address_ok  <= 1'b0;
            wait_over        <= 1'b0;
            reply_is_number  <= 1'b0;
            reply_is_echo    <= 1'b0;
            reply_op_ok      <= 1'b0;
            reply_end        <= 10'd0;
            bulk_serial      <= 4'd0;
            result_held      <= 1'b0;
            result_word      <= 18'd0;
            checksum         <= 16'd0;
            ip_total         <= 16'd0;
            udp_total        <= 16'd0;
            reply_pending    <= 1'b0;
            reply_word       <= 33'd0;
            reply_index      <= 10'd0;
            wait_cycles      <= 18'd0;
            second_half      <= 1'b0;
            low_half         <= 16'd0;
            bulk_words       <= 10'd0;
            bulk_index       <= 10'd0;
            bulk_last        <= 1'b0;
            command_index    <= 3'd0;
            bulk_pair        <= 1'b0;
            header_index     <= 5'd0;
            udp_bytes        <= 11'd0;
            checksum_sum     <= 20'd0;
            checksum_fold    <= 17'd0;
            frame_release    <= 1'b0;
            rx_addr          <= 11'd0;
            request_valid    <= 2'b00;
            request_data     <= 33'd0;
            command_wr_en    <= 1'b0;
            command_wr_data  <= 18'd0;
            tx_start         <= 1'b0;
            tx_length        <= 11'd0;
            tx_we            <= 1'b0;
            tx_waddr         <= 10'd0;
            tx_wdata         <= 16'd0;
            host_request     <= 1'b0;
            session_open     <= 2'b00;
        end else begin
            frame_release <= 1'b0;
            request_valid <= 2'b00;
            command_wr_en <= 1'b0;
            tx_start      <= 1'b0;
            tx_we         <= 1'b0;
            host_request  <= 1'b0;

            // REPLY WORDS
            // The crossings deliver a word for one cycle only, so every word
            // is held here, and words that no request waits for are dropped.
            if (reply_valid[domain]) begin
                reply_pending   <= 1'b1;
                reply_word      <= reply_in;
                reply_is_number <= reply_in[31:0] == number;
                reply_is_echo   <= reply_in[31:0] == argument;
                reply_op_ok     <= reply_in[31:24] == op;
            end

            // A data word is taken every second cycle at most, so the flag
            // has settled before it is used.
            bulk_last <= bulk_index + 10'd1 == bulk_words;

            // RESULT WORDS
            result_held <= result_rd_en;
            if (result_rd_en)
                result_word <= result_rd_data;

            // SECOND HALF
            // 32-bit reply words go to the buffer in two writes.
            if (second_half) begin
                second_half <= 1'b0;
                tx_we       <= 1'b1;
                tx_waddr    <= tx_waddr + 10'd1;
                tx_wdata    <= low_half;
            end

            (* parallel_case *)
            case (1'b1)
            state[B_IDLE]: begin
                reply_pending <= 1'b0;
                word_index    <= 10'd0;
                reply_index   <= 10'd0;
                // The parser applies a release one cycle late, so the
                // cycle after it shows the released slot still ready.
                if (frame_ready && !tx_busy && !frame_release) begin
                    kind           <= frame_kind;
                    slot           <= frame_slot;
                    peer_mac       <= frame_mac;
                    peer_ip        <= frame_ip;
                    peer_port      <= frame_port;
                    payload_data_bytes <= frame_length - 16'd12;
                    header_index   <= 5'd0;
                    udp_bytes      <= 11'd0;
                    if (frame_kind == KIND_ARP)
                        state <= E_HEADER;
                    else begin
                        state        <= E_FETCH_HI;
                        fetch_return <= (frame_kind == KIND_REG) ? E_REG_HEAD : E_BULK_HEAD;
                        host_request <= (frame_kind == KIND_REG);
                    end
                end
            end

            state[B_FETCH_HI]: begin
                rx_addr <= payload_word;
                state   <= E_FETCH_LO;
            end

            state[B_FETCH_LO]: begin
                rx_addr <= payload_word + 11'd1;
                state   <= E_FETCH_WAIT;
            end

            state[B_FETCH_WAIT]:
                state <= E_FETCH_TAKE;

            state[B_FETCH_TAKE]: begin
                fetched[31:16] <= rx_data;
                state          <= E_FETCH_DONE;
            end

            state[B_FETCH_DONE]: begin
                fetched[15:0] <= rx_data;
                state         <= fetch_return;
            end

            // REGISTER REQUEST
            state[B_REG_HEAD]: begin
                word_index <= word_index + 10'd1;
                state      <= E_FETCH_HI;
                case (word_index[1:0])
                2'd0: number <= fetched;
                2'd1: begin
                    op           <= fetched[31:24];
                    address      <= fetched[15:0];
                    is_open      <= fetched[31:24] == OP_OPEN;
                    is_read      <= fetched[31:24] == OP_READ;
                    is_write     <= fetched[31:24] == OP_WRITE;
                    is_bulk_open <= fetched[31:24] == OP_BULK_OPEN;
                    domain       <= fetched[31:24] == OP_BULK_OPEN || fetched[15:12] == 4'hC;
                end
                default: begin
                    argument        <= fetched;
                    count           <= fetched[8:0];
                    short_ok        <= payload_data_bytes == 16'd0;
                    count_ok        <= fetched[15:0] != 16'd0 && fetched[15:9] == 7'd0 &&
                                       (!fetched[8] || fetched[7:0] == 8'd0) &&
                                       (!block_end[12] || block_end[11:0] == 12'd0);
                    write_length_ok <= payload_data_bytes == {5'd0, fetched[8:0], 2'b00};
                    state           <= E_REG_CHECK;
                end
                endcase
            end

            state[B_REG_CHECK]: begin
                sent       <= 10'd0;
                send_last  <= is_write ? {1'b0, count} + 10'd2 : 10'd2;
                word_index <= 10'd3;
                if (!((is_open || is_bulk_open) && short_ok) &&
                    !(is_read && short_ok && count_ok) &&
                    !(is_write && write_length_ok && count_ok)) begin
                    status <= ST_BAD_REQUEST;
                    state  <= E_LOCAL;
                end else if (port_reset[domain]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (!is_open && !session_open[domain]) begin
                    status <= ST_NO_SESSION;
                    state  <= E_LOCAL;
                end else
                    state <= E_REG_SEND;
            end

            // Header words come from registers, write data from the buffer.
            state[B_REG_SEND]:
                if (port_reset[domain]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (!request_busy[domain] && request_valid == 2'b00) begin
                    request_valid[domain] <= 1'b1;
                    sent                  <= sent + 10'd1;
                    case (sent)
                    10'd0:   request_data <= {1'b1, number};
                    10'd1:   request_data <= {1'b0, op, 8'd0, address};
                    10'd2:   request_data <= {1'b0, argument};
                    default: request_data <= {1'b0, fetched};
                    endcase
                    if (sent == send_last) begin
                        state         <= E_REG_WAIT;
                        reply_index   <= 10'd0;
                        reply_pending <= 1'b0;
                        wait_cycles   <= 18'd0;
                        wait_over     <= 1'b0;
                    end else if (sent >= 10'd2) begin
                        state        <= E_FETCH_HI;
                        fetch_return <= E_REG_SEND;
                        if (sent != 10'd2)
                            word_index <= word_index + 10'd1;
                    end
                end

            state[B_REG_WAIT]: begin
                wait_cycles <= wait_cycles + 18'd1;
                wait_over   <= wait_cycles == REPLY_TIMEOUT[17:0] - 18'd1;
                if (port_reset[domain]) begin
                    status      <= ST_PORT_RESET;
                    state       <= E_LOCAL;
                    reply_index <= 10'd0;
                end else if (wait_over)
                    state <= E_DROP;
                else if (reply_pending && !second_half && !reply_valid[domain]) begin
                    // Every word is written at its place, stale ones too, to
                    // keep the checks off the write path. The reply that is
                    // sent rewrites every place up to its end afterwards.
                    reply_pending <= 1'b0;
                    tx_we         <= 1'b1;
                    tx_waddr      <= reply_word[32] ? 10'd21 : 10'd21 + {reply_index[8:0], 1'b0};
                    tx_wdata      <= reply_word[31:16];
                    low_half      <= reply_word[15:0];
                    second_half   <= 1'b1;
                    if (reply_word[32])
                        // a first word that does not carry our number is stale
                        reply_index <= reply_is_number ? 10'd1 : 10'd0;
                    else if (reply_index != 10'd0) begin
                        reply_index <= reply_index + 10'd1;
                        if (reply_index == 10'd1) begin
                            status           <= reply_word[23:16];
                            reply_end        <= is_read ? {1'b0, reply_word[8:0]} + 10'd3 : 10'd3;
                            if (!reply_op_ok)
                                reply_index <= 10'd0;
                        end
                        if (reply_index == 10'd3 && is_open && !reply_is_echo)
                            reply_index <= 10'd0;
                        else if (reply_index == reply_end) begin
                            udp_bytes <= {reply_index[8:0], 2'b00} + 11'd4;
                            state     <= E_SUM;
                            if (is_open && (status == ST_OK || status == ST_RESTARTED))
                                session_open[domain] <= 1'b1;
                        end
                    end
                end
            end

            // BULK REQUEST
            state[B_BULK_HEAD]: begin
                word_index <= word_index + 10'd1;
                state      <= E_FETCH_HI;
                case (word_index[1:0])
                2'd0: number <= fetched;
                2'd1: begin
                    op             <= fetched[31:24];
                    argument       <= fetched;
                    is_open        <= 1'b0;
                    is_read        <= fetched[31:24] == BULK_READ;
                    is_write       <= fetched[31:24] == BULK_WRITE;
                    is_bulk_open   <= 1'b0;
                    short_ok       <= payload_data_bytes == 16'd0;
                    write_length_ok <= payload_data_bytes == fetched[15:0];
                    bulk_length_ok <= fetched[15:0] != 16'd0 && !fetched[0] && fetched[15:11] == 5'd0 &&
                                      (!fetched[10] || fetched[9:0] == 10'd0);
                end
                default: begin
                    bulk_address_ok <= !fetched[0] && fetched[31:25] == 7'd0;
                    state           <= E_BULK_CHECK;
                end
                endcase
            end

            state[B_BULK_CHECK]: begin
                bulk_words    <= argument[10:1];
                bulk_index    <= 10'd0;
                command_index <= 3'd0;
                domain        <= 1'b1;
                if (!((is_read && short_ok) || (is_write && write_length_ok)) ||
                    !bulk_length_ok || !bulk_address_ok) begin
                    status <= ST_BAD_REQUEST;
                    state  <= E_LOCAL;
                end else if (port_reset[1]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else begin
                    bulk_serial <= bulk_serial + 4'd1;
                    state       <= E_BULK_CMD;
                end
            end

            state[B_BULK_CMD]:
                if (!command_wr_full && !command_wr_en) begin
                    command_wr_en <= 1'b1;
                    command_index <= command_index + 3'd1;
                    case (command_index)
                    3'd0: command_wr_data <= {TAG_HEADER, number[31:16]};
                    3'd1: command_wr_data <= {TAG_DATA, number[15:0]};
                    3'd2: command_wr_data <= {TAG_DATA, is_write, 1'b0, bulk_serial, argument[10:1]};
                    3'd3: command_wr_data <= {TAG_DATA, 8'd0, fetched[24:17]};
                    default: command_wr_data <= {TAG_DATA, fetched[16:1]};
                    endcase
                    if (command_index == 3'd4) begin
                        state       <= is_write ? E_BULK_PRIME : E_BULK_WAIT;
                        rx_addr     <= bulk_base;
                        wait_cycles <= 18'd0;
                        wait_over   <= 1'b0;
                    end
                end

            // WRITE DATA
            // One 16-bit word every two cycles, little-endian as in the SDRAM.
            // The buffer answers three cycles after the address, so the address
            // runs two words ahead of the word taken, and a stall from the
            // crossing rewinds it and primes again.
            state[B_BULK_PRIME]: begin
                rx_addr   <= bulk_base + {1'b0, bulk_index} + 11'd1;
                bulk_pair <= 1'b0;
                state     <= E_BULK_DATA;
            end

            state[B_BULK_DATA]: begin
                bulk_pair <= ~bulk_pair;
                if (bulk_pair) begin
                    if (!command_wr_full) begin
                        command_wr_en   <= 1'b1;
                        command_wr_data <= {TAG_DATA, rx_data[7:0], rx_data[15:8]};
                        bulk_index      <= bulk_index + 10'd1;
                        rx_addr         <= bulk_base + {1'b0, bulk_index} + 11'd2;
                        if (bulk_last) begin
                            state       <= E_BULK_WAIT;
                            wait_cycles <= 18'd0;
                            wait_over   <= 1'b0;
                            bulk_index  <= 10'd0;
                        end
                    end else begin
                        rx_addr <= bulk_base + {1'b0, bulk_index};
                        state   <= E_BULK_PRIME;
                    end
                end
            end

            // RESULTS
            // A result of an earlier command, late after its own timeout,
            // carries another command number. It is ignored together with the
            // read data ahead of it, which the executor always sends first.
            state[B_BULK_WAIT]: begin
                wait_cycles <= wait_cycles + 18'd1;
                wait_over   <= wait_cycles == REPLY_TIMEOUT[17:0] - 18'd1;
                if (port_reset[1]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (wait_over)
                    state <= E_DROP;
                else if (result_held) begin
                    case (result_tag)
                    TAG_DATA: begin
                        tx_we      <= 1'b1;
                        tx_waddr   <= 10'd27 + bulk_index;
                        tx_wdata   <= {result_word[7:0], result_word[15:8]};
                        bulk_index <= bulk_index + 10'd1;
                    end
                    TAG_STATUS:
                        if (result_current) begin
                            status <= {4'd0, result_word[3:0]};
                            state  <= E_LOCAL;
                        end else
                            bulk_index <= 10'd0;
                    TAG_DROP:
                        if (result_current)
                            state <= E_DROP;
                        else
                            bulk_index <= 10'd0;
                    default: ;
                    endcase
                end
            end

            // LOCAL REPLY HEADER
            // Register replies carry number, op and status, last executed
            // number (0 when unknown here) and the echo. Bulk replies carry
            // transfer, op, status and length, and the address.
            state[B_LOCAL]:
                if (!second_half) begin
                    reply_index <= reply_index + 10'd1;
                    tx_we       <= 1'b1;
                    second_half <= 1'b1;
                    tx_waddr    <= 10'd21 + {reply_index[8:0], 1'b0};
                    // reply_index runs from 0 to 3 here
                    if (kind == KIND_REG)
                        case (reply_index[1:0])
                        2'd0: begin tx_wdata <= number[31:16]; low_half <= number[15:0]; end
                        2'd1: begin tx_wdata <= {op, status}; low_half <= 16'd0; end
                        2'd2: begin tx_wdata <= 16'd0; low_half <= 16'd0; end
                        default: begin tx_wdata <= argument[31:16]; low_half <= argument[15:0]; end
                        endcase
                    else
                        case (reply_index[1:0])
                        2'd0: begin tx_wdata <= number[31:16]; low_half <= number[15:0]; end
                        2'd1: begin tx_wdata <= {op, status}; low_half <= argument[15:0]; end
                        default: begin tx_wdata <= fetched[31:16]; low_half <= fetched[15:0]; end
                        endcase
                    if (reply_index[1:0] == ((kind == KIND_REG) ? 2'd3 : 2'd2)) begin
                        state     <= E_SUM;
                        udp_bytes <= (kind == KIND_REG) ? 11'd16 :
                                     ((is_read && status == ST_OK) ? argument[10:0] + 11'd12 : 11'd12);
                    end
                end

            // IP CHECKSUM
            state[B_SUM]: begin
                checksum_sum <= HEADER_CONSTANT + {4'd0, peer_ip[31:16]} + {4'd0, peer_ip[15:0]};
                ip_total     <= {5'd0, udp_bytes} + 16'd28;
                udp_total    <= {5'd0, udp_bytes} + 16'd8;
                state        <= E_SUM_LENGTH;
            end

            state[B_SUM_LENGTH]: begin
                checksum_sum <= checksum_sum + {9'd0, udp_bytes};
                state        <= E_FOLD;
            end

            state[B_FOLD]: begin
                checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
                state    <= E_COMPLEMENT;
            end

            state[B_COMPLEMENT]: begin
                checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
                state    <= E_HEADER;
            end

            state[B_HEADER]:
                if (!second_half) begin
                    tx_we        <= 1'b1;
                    tx_waddr     <= {5'd0, header_index};
                    tx_wdata     <= header_word;
                    header_index <= header_index + 5'd1;
                    if (header_index == 5'd20)
                        state <= E_SEND;
                end

            state[B_SEND]: begin
                tx_start      <= 1'b1;
                tx_length     <= (kind == KIND_ARP) ? 11'd42 : udp_bytes + 11'd42;
                frame_release <= 1'b1;
                state         <= E_IDLE;
            end

            state[B_DROP]: begin
                frame_release <= 1'b1;
                state         <= E_IDLE;
            end

            // an empty state after an upset
            default:
                state <= E_IDLE;
            endcase
        end

endmodule
