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
    localparam B_FETCH_LOW  = 1;
    localparam B_FETCH_HIGH = 2;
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
    localparam B_REG_LIMIT  = 24;

    localparam [24:0] E_IDLE       = 25'h0000001;
    localparam [24:0] E_FETCH_LOW  = 25'h0000002;
    localparam [24:0] E_FETCH_HIGH = 25'h0000004;
    localparam [24:0] E_FETCH_TAKE = 25'h0000008;
    localparam [24:0] E_FETCH_DONE = 25'h0000010;
    localparam [24:0] E_REG_HEAD   = 25'h0000020;
    localparam [24:0] E_REG_CHECK  = 25'h0000040;
    localparam [24:0] E_REG_SEND   = 25'h0000080;
    localparam [24:0] E_REG_WAIT   = 25'h0000100;
    localparam [24:0] E_BULK_HEAD  = 25'h0000200;
    localparam [24:0] E_BULK_CHECK = 25'h0000400;
    localparam [24:0] E_BULK_CMD   = 25'h0000800;
    localparam [24:0] E_BULK_DATA  = 25'h0001000;
    localparam [24:0] E_BULK_WAIT  = 25'h0002000;
    localparam [24:0] E_LOCAL      = 25'h0004000;
    localparam [24:0] E_SUM        = 25'h0008000;
    localparam [24:0] E_FOLD       = 25'h0010000;
    localparam [24:0] E_HEADER     = 25'h0020000;
    localparam [24:0] E_SEND       = 25'h0040000;
    localparam [24:0] E_DROP       = 25'h0080000;
    localparam [24:0] E_FETCH_WAIT = 25'h0100000;
    localparam [24:0] E_BULK_PRIME = 25'h0200000;
    localparam [24:0] E_SUM_LENGTH = 25'h0400000;
    localparam [24:0] E_COMPLEMENT = 25'h0800000;
    localparam [24:0] E_REG_LIMIT  = 25'h1000000;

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

    // WRITE REQUESTS
    // Each state that writes the buffer loads its own request registers, and
    // the write port takes them a cycle later through a one-hot AND-OR. A
    // 32-bit word takes two writes, so a pair is never requested in the cycle
    // after another.
    reg         put_reply;
    reg  [9:0]  reply_put_addr;
    reg  [15:0] reply_put_high;
    reg  [15:0] reply_put_low;
    reg         put_local;
    reg  [9:0]  local_put_addr;
    reg  [15:0] local_put_high;
    reg  [15:0] local_put_low;
    reg         put_bulk;
    reg  [9:0]  bulk_put_addr;
    reg  [15:0] bulk_put_data;
    reg         put_header;
    reg  [4:0]  header_put_addr;
    reg         put_header_late;
    reg  [4:0]  header_late_addr;
    reg  [15:0] header_peer;        // address terms of the header word
    reg  [15:0] header_fields;      // length, checksum and port terms
    reg  [15:0] header_fixed;       // constant terms
    reg  [15:0] header_data;        // header word two cycles after its index
    reg         second_half;
    reg  [15:0] low_half;

    wire        pair_busy = put_reply | put_local;

    // REQUEST FIELDS
    reg  [24:0] state;              // one-hot
    reg  [24:0] fetch_return;
    reg         take_frame;         // a frame was ready in the last idle cycle
    reg  [1:0]  kind;
    reg         slot;
    reg  [47:0] peer_mac;
    reg  [31:0] peer_ip;
    reg  [15:0] peer_port;
    reg  [15:0] payload_data_bytes; // payload length less the 12 header bytes
    reg  [9:0]  word_index;        // 32-bit payload word being fetched
    reg  [10:0] fetch_addr;        // buffer word of its low half
    reg  [31:0] fetched;
    reg  [31:0] number;
    reg  [7:0]  op;
    reg  [15:0] address;
    reg  [31:0] argument;
    reg  [8:0]  count;
    reg         domain;
    reg         domain_reset;       // port_reset of the domain, one cycle on
    reg  [1:0]  port_reset_local;
    reg         domain_open;        // session_open of the domain, one cycle on
    reg  [7:0]  status;
    reg         is_open, is_read, is_write, is_bulk_open;

    // PEER RESET COPY
    // The synchronized peer resets come from eth_host_link, across the unit,
    // and gate several enables here. A local copy keeps that route between
    // two flops. The cycle it adds is within the synchronizer's own
    // uncertainty of a cycle.
    always @(posedge clk)
        port_reset_local <= port_reset;

    // FIELD DECODE
    // The fetched word is decoded as its high half arrives from rx_data, so
    // the header states copy flags instead of comparing.
    reg         word_open, word_read, word_write, word_bulk_open, word_in_block_c;
    reg         word_bulk_read, word_bulk_write;
    reg  [1:0]  word_count_ok;      // 1 to 256 words, in two parts
    reg  [1:0]  word_fits_words;    // payload_data_bytes == 4 count, by byte
    reg  [1:0]  word_fits_bytes;    // payload_data_bytes == length, by byte
    reg  [1:0]  word_length_ok;     // bulk length, in two parts
    reg         word_address_ok;    // bulk address
    reg         payload_empty;

    // REQUEST WORDS
    // The word after the one sent is selected by registered flags, and
    // request_data is loaded every cycle because the crossings sample it only
    // with request_valid. The busy input sets request_valid only, and the
    // count and the next state follow in the cycle after it. Words leave at
    // least two cycles apart, so the last word flag may trail sent by one
    // cycle. The bulk commands and write data use the same scheme with
    // command_wr_en.
    reg  [9:0]  sent;
    reg  [9:0]  send_last;          // index of the last request word
    reg         send_number, send_header, send_argument;
    reg         send_final;         // sent == send_last

    // REQUEST CHECKS
    // Set from the field decode one state ahead of their use. The register
    // request's verdict follows its checks a cycle late and is read in
    // REG_CHECK, two cycles after the last of them is set.
    reg         short_ok;           // no data after the three header words
    reg         count_range_ok;     // 1 to 256 words
    reg  [12:0] block_end;          // first address after the request in its block
    reg         write_length_ok;
    reg         request_ok;
    reg         bulk_length_ok;
    reg         bulk_request_ok;

    wire        block_ok = !block_end[12] || block_end[11:0] == 12'd0;

    // REPLY CAPTURE
    // A word is held on arrival, compared in the next cycle, decided in the
    // one after and taken in the third. The crossing delivers words at least
    // four cycles apart, so reply_word holds still through the pipeline and
    // the index flags, which trail reply_index by one cycle, have settled.
    reg         reply_fresh;        // word in reply_word
    reg         reply_checked;      // compares done
    reg         reply_ready;        // decisions done
    reg  [32:0] reply_word;
    reg         reply_first;
    reg         reply_begin;        // first word with our number
    reg         reply_restart;      // stale or mismatched word, index back to 0
    reg         reply_step;
    reg         reply_take_header;
    reg         reply_finish;
    reg  [9:0]  reply_index;
    reg  [9:0]  reply_slot;         // 21 + 2 reply_index
    reg         reply_started;      // reply_index != 0
    reg         reply_at_header;    // reply_index == 1
    reg         reply_at_echo;      // reply_index == 3
    reg         reply_at_end;       // reply_index == reply_end
    reg  [17:0] wait_cycles;
    reg         wait_over;          // wait_cycles has reached the timeout
    reg  [1:0]  number_halves;      // halves of reply_word equal to number
    reg  [1:0]  echo_halves;        // halves equal to argument
    reg         reply_op_ok;
    wire        reply_is_number = &number_halves;
    wire        echo_wrong      = reply_at_echo && is_open && !(&echo_halves);
    reg  [9:0]  reply_end;
    reg         status_ok;
    reg         status_opened;      // status is ok or restarted

    // LOCAL REPLY
    reg         local_ready;        // not the first cycle of LOCAL
    reg         local_last;         // reply_index is at the last local word

    wire [32:0] reply_in = domain ? reply_data_sdram : reply_data_solver;

    // BULK
    reg  [9:0]  bulk_final;         // index of the last write data word
    reg  [9:0]  bulk_index;
    reg         bulk_last;          // bulk_index == bulk_final, one cycle late
    reg  [4:0]  command_at;         // one-hot index of the command word
    reg         bulk_pair;
    reg         bulk_stall;         // the command FIFO was full at a data word
    reg  [3:0]  bulk_serial;        // command number carried back by its result
    reg         result_held;
    reg  [17:0] result_word;
    reg         result_data;        // held word was read data
    reg         result_status;      // status of the present command
    reg         result_drop;        // drop of the present command
    reg         result_stale;       // status or drop of an earlier command
    reg  [15:0] result_value;       // read data, byte-swapped
    reg  [10:0] bulk_reply_bytes;   // read reply length with its data
    reg  [17:0] command_word;

    // Results that arrive outside a bulk wait are stale and are drained, but
    // not while a command or its data is sent. The flag trails the state by
    // a cycle, which drains at most one more stale result.
    reg         draining;

    assign result_rd_en = !result_rd_empty && draining;
    wire [1:0]  result_tag     = result_word[17:16];
    wire        result_current = result_word[7:4] == bulk_serial;
    wire [10:0] bulk_base      = {slot, 10'd27};

    always @* begin
        command_word = ({18{command_at[0]}} & {TAG_HEADER, number[31:16]}) |
                       ({18{command_at[1]}} & {TAG_DATA, number[15:0]}) |
                       ({18{command_at[2]}} & {TAG_DATA, is_write, 1'b0, bulk_serial, argument[10:1]}) |
                       ({18{command_at[3]}} & {TAG_DATA, 8'd0, fetched[24:17]}) |
                       ({18{command_at[4]}} & {TAG_DATA, fetched[16:1]});
    end

    // HEADER
    reg  [4:0]  header_index;
    reg  [20:0] header_at;          // one-hot header_index
    reg  [10:0] udp_bytes;
    reg  [19:0] checksum_sum;
    reg  [16:0] checksum_fold;
    reg  [15:0] checksum;
    reg  [15:0] ip_total;
    reg  [15:0] udp_total;
    reg  [16:0] peer_ip_sum;
    reg  [15:0] own_port;
    reg  [15:0] header_constant_word;
    reg         arp;                // kind == KIND_ARP

    // The header mux is an AND-OR on the one-hot index in two registered
    // stages, with the constant words folded into one term.
    function [15:0] header_constant;
        input [4:0] index;
        input       is_arp;
        begin
            header_constant = 16'h0000;
            case (index)
            5'd3:  header_constant = MAC_ADDRESS[47:32];
            5'd4:  header_constant = MAC_ADDRESS[31:16];
            5'd5:  header_constant = MAC_ADDRESS[15:0];
            5'd6:  header_constant = is_arp ? 16'h0806 : 16'h0800;
            5'd7:  header_constant = is_arp ? 16'h0001 : 16'h4500;
            5'd8:  header_constant = is_arp ? 16'h0800 : 16'h0000;
            5'd9:  header_constant = is_arp ? 16'h0604 : 16'h0000;
            5'd10: header_constant = is_arp ? 16'h0002 : 16'h4000;     // DF
            5'd11: header_constant = is_arp ? MAC_ADDRESS[47:32] : 16'h4011;  // TTL 64, UDP
            5'd12: header_constant = is_arp ? MAC_ADDRESS[31:16] : 16'h0000;
            5'd13: header_constant = is_arp ? MAC_ADDRESS[15:0] : IP_ADDRESS[31:16];
            5'd14: header_constant = is_arp ? IP_ADDRESS[31:16] : IP_ADDRESS[15:0];
            5'd15: header_constant = is_arp ? IP_ADDRESS[15:0] : 16'h0000;
            default: ;
            endcase
        end
    endfunction

    integer header_bit;

    always @* begin
        header_constant_word = 16'h0000;
        for (header_bit = 3; header_bit < 16; header_bit = header_bit + 1)
            header_constant_word = header_constant_word |
                                   ({16{header_at[header_bit]}} & header_constant(header_bit[4:0], arp));
    end

    // PAYLOAD FETCH
    // 32-bit word word_index of the UDP payload, which starts at byte 42
    // (buffer word 21). The buffer answers three cycles after the address.
    // The low half is read first, so its checks start from a register and
    // only the op byte is decoded straight from the buffer. fetch_addr moves
    // to the next word as each one is taken, so no adder sits ahead of
    // rx_addr.

    always @(posedge clk or posedge rst)
        if (rst) begin
            state              <= E_IDLE;
            fetch_return       <= E_IDLE;
            take_frame         <= 1'b0;
            kind               <= 2'd0;
            arp                <= 1'b0;
            slot               <= 1'b0;
            word_index         <= 10'd0;
            fetch_addr         <= 11'd0;
            word_open          <= 1'b0;
            word_read          <= 1'b0;
            word_write         <= 1'b0;
            word_bulk_open     <= 1'b0;
            word_in_block_c    <= 1'b0;
            word_bulk_read     <= 1'b0;
            word_bulk_write    <= 1'b0;
            word_count_ok      <= 2'b00;
            word_fits_words    <= 2'b00;
            word_fits_bytes    <= 2'b00;
            word_length_ok     <= 2'b00;
            word_address_ok    <= 1'b0;
            payload_empty      <= 1'b0;
            count              <= 9'd0;
            domain             <= 1'b0;
            domain_reset       <= 1'b0;
            domain_open        <= 1'b0;
            sent               <= 10'd0;
            bulk_stall         <= 1'b0;
            local_ready        <= 1'b0;
            local_last         <= 1'b0;
            send_last          <= 10'd0;
            send_number        <= 1'b0;
            send_header        <= 1'b0;
            send_argument      <= 1'b0;
            send_final         <= 1'b0;
            status             <= 8'd0;
            is_open            <= 1'b0;
            is_read            <= 1'b0;
            is_write           <= 1'b0;
            is_bulk_open       <= 1'b0;
            short_ok           <= 1'b0;
            count_range_ok     <= 1'b0;
            block_end          <= 13'd0;
            write_length_ok    <= 1'b0;
            request_ok         <= 1'b0;
            bulk_length_ok     <= 1'b0;
            bulk_request_ok    <= 1'b0;
            wait_over          <= 1'b0;
            reply_fresh        <= 1'b0;
            reply_checked      <= 1'b0;
            reply_ready        <= 1'b0;
            reply_first        <= 1'b0;
            reply_begin        <= 1'b0;
            reply_restart      <= 1'b0;
            reply_step         <= 1'b0;
            reply_take_header  <= 1'b0;
            reply_finish       <= 1'b0;
            number_halves      <= 2'b00;
            echo_halves        <= 2'b00;
            reply_op_ok        <= 1'b0;
            reply_end          <= 10'd0;
            reply_started      <= 1'b0;
            reply_at_header    <= 1'b0;
            reply_at_echo      <= 1'b0;
            reply_at_end       <= 1'b0;
            status_ok          <= 1'b0;
            status_opened      <= 1'b0;
            bulk_serial        <= 4'd0;
            result_held        <= 1'b0;
            draining           <= 1'b1;
            result_data        <= 1'b0;
            result_status      <= 1'b0;
            result_drop        <= 1'b0;
            result_stale       <= 1'b0;
            reply_index        <= 10'd0;
            wait_cycles        <= 18'd0;
            bulk_final         <= 10'd0;
            bulk_index         <= 10'd0;
            bulk_last          <= 1'b0;
            command_at         <= 5'd1;
            bulk_pair          <= 1'b0;
            header_index       <= 5'd0;
            header_at          <= 21'd1;
            udp_bytes          <= 11'd0;
            frame_release      <= 1'b0;
            rx_addr            <= 11'd0;
            request_valid      <= 2'b00;
            command_wr_en      <= 1'b0;
            tx_start           <= 1'b0;
            put_reply          <= 1'b0;
            put_local          <= 1'b0;
            put_bulk           <= 1'b0;
            put_header         <= 1'b0;
            put_header_late    <= 1'b0;
            second_half        <= 1'b0;
            tx_we              <= 1'b0;
            host_request       <= 1'b0;
            session_open       <= 2'b00;
        end else begin
            frame_release <= 1'b0;
            request_valid <= 2'b00;
            command_wr_en <= 1'b0;
            bulk_stall    <= 1'b0;
            tx_start      <= 1'b0;
            host_request  <= 1'b0;
            put_reply     <= 1'b0;
            put_local     <= 1'b0;
            put_bulk      <= 1'b0;
            put_header    <= 1'b0;

            // The parser applies a release one cycle late, and only this
            // controller releases a slot or starts the transmitter, so a
            // frame seen ready in an idle cycle is still ready in the next,
            // when the parser's registered descriptor has caught up.
            take_frame <= state[B_IDLE] && frame_ready && !tx_busy && !frame_release;

            // REPLY WORDS
            // The crossings deliver a word for one cycle only and hold it
            // until the next, so reply_word is loaded every cycle and the
            // pipeline follows reply_valid. Words that arrive outside the
            // wait are dropped.
            reply_fresh       <= reply_valid[domain] && state[B_REG_WAIT];
            reply_checked     <= reply_fresh;
            reply_ready       <= reply_checked;
            number_halves     <= {reply_word[31:16] == number[31:16], reply_word[15:0] == number[15:0]};
            echo_halves       <= {reply_word[31:16] == argument[31:16], reply_word[15:0] == argument[15:0]};
            reply_op_ok       <= reply_word[31:24] == op;
            reply_first       <= reply_word[32];
            reply_begin       <= reply_word[32] && reply_is_number;
            reply_restart     <= reply_word[32] ? !reply_is_number :
                                 reply_started && ((reply_at_header && !reply_op_ok) || echo_wrong);
            reply_step        <= !reply_word[32] && reply_started;
            reply_take_header <= !reply_word[32] && reply_started && reply_at_header;
            reply_finish      <= !reply_word[32] && reply_started && !echo_wrong && reply_at_end;

            // INDEX AND STATUS FLAGS
            reply_started   <= reply_index != 10'd0;
            reply_at_header <= reply_index == 10'd1;
            reply_at_echo   <= reply_index == 10'd3;
            reply_at_end    <= reply_index == reply_end;
            local_ready     <= state[B_LOCAL];
            local_last      <= reply_index[1:0] == ((kind == KIND_REG) ? 2'd3 : 2'd2);
            status_ok       <= status == ST_OK;
            status_opened   <= status == ST_OK || status == ST_RESTARTED;
            domain_reset    <= port_reset_local[domain];
            domain_open     <= session_open[domain];
            request_ok      <= (((is_open || is_bulk_open) && short_ok) ||
                                (((is_read && short_ok) || (is_write && write_length_ok)) &&
                                 count_range_ok && block_ok));

            // WAIT TIMER
            // It runs in the two wait states and is cleared in every other.
            if (state[B_REG_WAIT] || state[B_BULK_WAIT]) begin
                wait_cycles <= wait_cycles + 18'd1;
                wait_over   <= wait_cycles == REPLY_TIMEOUT[17:0] - 18'd1;
            end else begin
                wait_cycles <= 18'd0;
                wait_over   <= 1'b0;
            end

            // FIELD DECODE
            word_open       <= rx_data[15:8] == OP_OPEN;
            word_read       <= rx_data[15:8] == OP_READ;
            word_write      <= rx_data[15:8] == OP_WRITE;
            word_bulk_open  <= rx_data[15:8] == OP_BULK_OPEN;
            word_bulk_read  <= rx_data[15:8] == BULK_READ;
            word_bulk_write <= rx_data[15:8] == BULK_WRITE;
            word_address_ok <= !fetched[0] && rx_data[15:9] == 7'd0;
            word_in_block_c <= fetched[15:12] == 4'hC;
            word_count_ok   <= {fetched[15:9] == 7'd0,
                                fetched[8:0] != 9'd0 && (!fetched[8] || fetched[7:0] == 8'd0)};
            word_fits_words <= {payload_data_bytes[15:8] == {5'd0, fetched[8:6]},
                                payload_data_bytes[7:0] == {fetched[5:0], 2'b00}};
            word_fits_bytes <= {payload_data_bytes[15:8] == fetched[15:8],
                                payload_data_bytes[7:0] == fetched[7:0]};
            word_length_ok  <= {fetched[15:11] == 5'd0,
                                fetched[10:0] != 11'd0 && !fetched[0] && (!fetched[10] || fetched[9:0] == 10'd0)};
            payload_empty   <= payload_data_bytes == 16'd0;

            // REQUEST WORDS
            send_final   <= sent == send_last;

            // A data word is taken every second cycle at most, so the flag
            // has settled before it is used.
            bulk_last        <= bulk_index == bulk_final;

            // RESULT WORDS
            // The FIFO shows its head until the read, so result_word is
            // loaded every cycle. A result is decided one cycle after it is
            // held.
            draining      <= !state[B_BULK_CMD] && !state[B_BULK_DATA];
            result_held   <= result_rd_en;
            result_data   <= result_held && result_tag == TAG_DATA;
            result_status <= result_held && result_tag == TAG_STATUS && result_current;
            result_drop   <= result_held && result_tag == TAG_DROP && result_current;
            result_stale  <= result_held && result_tag[1] && !result_current;

            // WRITE STROBES
            put_header_late <= put_header;
            second_half     <= pair_busy;
            tx_we           <= second_half | put_reply | put_local | put_bulk | put_header_late;

            (* parallel_case *)
            case (1'b1)
            state[B_IDLE]: begin
                word_index         <= 10'd0;
                fetch_addr         <= {frame_slot, 10'd22};
                reply_index        <= 10'd0;
                kind               <= frame_kind;
                arp                <= frame_kind == KIND_ARP;
                slot               <= frame_slot;
                header_index       <= 5'd0;
                header_at          <= 21'd1;
                udp_bytes          <= 11'd0;
                if (take_frame) begin
                    if (frame_kind == KIND_ARP)
                        state <= E_HEADER;
                    else begin
                        state        <= E_FETCH_LOW;
                        fetch_return <= (frame_kind == KIND_REG) ? E_REG_HEAD : E_BULK_HEAD;
                        host_request <= (frame_kind == KIND_REG);
                    end
                end
            end

            state[B_FETCH_LOW]: begin
                rx_addr <= fetch_addr;
                state   <= E_FETCH_HIGH;
            end

            state[B_FETCH_HIGH]: begin
                rx_addr <= rx_addr - 11'd1;
                state   <= E_FETCH_WAIT;
            end

            state[B_FETCH_WAIT]:
                state <= E_FETCH_TAKE;

            state[B_FETCH_TAKE]:
                state <= E_FETCH_DONE;

            state[B_FETCH_DONE]: begin
                fetch_addr     <= fetch_addr + 11'd2;
                state          <= fetch_return;
            end

            // REGISTER REQUEST
            state[B_REG_HEAD]: begin
                word_index <= word_index + 10'd1;
                state      <= E_FETCH_LOW;
                case (word_index[1:0])
                2'd0: ;
                2'd1: begin
                    is_open      <= word_open;
                    is_read      <= word_read;
                    is_write     <= word_write;
                    is_bulk_open <= word_bulk_open;
                    domain       <= word_bulk_open || word_in_block_c;
                end
                default: begin
                    count           <= fetched[8:0];
                    short_ok        <= payload_empty;
                    count_range_ok  <= &word_count_ok;
                    block_end       <= {1'b0, address[11:0]} + {4'd0, fetched[8:0]};
                    write_length_ok <= &word_fits_words;
                    state           <= E_REG_LIMIT;
                end
                endcase
            end

            // request_ok settles here
            state[B_REG_LIMIT]:
                state <= E_REG_CHECK;

            state[B_REG_CHECK]: begin
                sent          <= 10'd0;
                send_last     <= is_write ? {1'b0, count} + 10'd2 : 10'd2;
                send_number   <= 1'b1;
                send_header   <= 1'b0;
                send_argument <= 1'b0;
                send_final    <= 1'b0;
                if (!request_ok) begin
                    status <= ST_BAD_REQUEST;
                    state  <= E_LOCAL;
                end else if (domain_reset) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (!is_open && !domain_open) begin
                    status <= ST_NO_SESSION;
                    state  <= E_LOCAL;
                end else
                    state <= E_REG_SEND;
            end

            // Header words come from registers, write data from the buffer.
            state[B_REG_SEND]:
                if (domain_reset) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (request_valid != 2'b00) begin
                    sent          <= sent + 10'd1;
                    send_number   <= 1'b0;
                    send_header   <= send_number;
                    send_argument <= send_header;
                    if (send_final)
                        state <= E_REG_WAIT;
                    else if (!send_number && !send_header) begin
                        state        <= E_FETCH_LOW;
                        fetch_return <= E_REG_SEND;
                    end
                end else if (!request_busy[domain])
                    request_valid[domain] <= 1'b1;

            state[B_REG_WAIT]: begin
                if (domain_reset) begin
                    status      <= ST_PORT_RESET;
                    state       <= E_LOCAL;
                    reply_index <= 10'd0;
                end else if (wait_over)
                    state <= E_DROP;
                else if (reply_ready) begin
                    // Every word is written at its place, stale ones too, to
                    // keep the checks off the write path. The reply that is
                    // sent rewrites every place up to its end afterwards.
                    put_reply      <= 1'b1;
                    if (reply_begin)
                        reply_index <= 10'd1;
                    else if (reply_restart)
                        reply_index <= 10'd0;
                    else if (reply_step)
                        reply_index <= reply_index + 10'd1;
                    if (reply_take_header) begin
                        status    <= reply_word[23:16];
                        reply_end <= is_read ? {1'b0, reply_word[8:0]} + 10'd3 : 10'd3;
                    end
                    if (reply_finish) begin
                        udp_bytes <= {reply_index[8:0], 2'b00} + 11'd4;
                        state     <= E_SUM;
                        if (is_open && status_opened)
                            session_open[domain] <= 1'b1;
                    end
                end
            end

            // BULK REQUEST
            state[B_BULK_HEAD]: begin
                word_index <= word_index + 10'd1;
                state      <= E_FETCH_LOW;
                case (word_index[1:0])
                2'd0: ;
                2'd1: begin
                    is_open         <= 1'b0;
                    is_read         <= word_bulk_read;
                    is_write        <= word_bulk_write;
                    is_bulk_open    <= 1'b0;
                    short_ok        <= payload_empty;
                    write_length_ok <= &word_fits_bytes;
                    bulk_length_ok  <= &word_length_ok;
                end
                default: begin
                    bulk_request_ok <= ((is_read && short_ok) || (is_write && write_length_ok)) &&
                                       bulk_length_ok && word_address_ok;
                    state           <= E_BULK_CHECK;
                end
                endcase
            end

            state[B_BULK_CHECK]: begin
                bulk_final    <= argument[10:1] - 10'd1;
                bulk_index    <= 10'd0;
                command_at    <= 5'd1;
                domain        <= 1'b1;
                if (!bulk_request_ok) begin
                    status <= ST_BAD_REQUEST;
                    state  <= E_LOCAL;
                end else if (port_reset_local[1]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else begin
                    bulk_serial <= bulk_serial + 4'd1;
                    state       <= E_BULK_CMD;
                end
            end

            // command_wr_data follows command_at every cycle.
            state[B_BULK_CMD]:
                if (command_wr_en) begin
                    command_at <= {command_at[3:0], 1'b0};
                    if (command_at[4]) begin
                        state   <= is_write ? E_BULK_PRIME : E_BULK_WAIT;
                        rx_addr <= bulk_base;
                    end
                end else
                    command_wr_en <= !command_wr_full;

            // WRITE DATA
            // One 16-bit word every two cycles, little-endian as in the SDRAM.
            // The buffer answers three cycles after the address, so the address
            // runs two words ahead of the word taken, and a stall from the
            // crossing rewinds it and primes again. In the data state rx_addr
            // is always bulk_base + bulk_index + 1, so every step is one word.
            state[B_BULK_PRIME]: begin
                rx_addr   <= rx_addr + 11'd1;
                bulk_pair <= 1'b0;
                state     <= E_BULK_DATA;
            end

            state[B_BULK_DATA]: begin
                bulk_pair     <= ~bulk_pair;
                command_wr_en <= bulk_pair && !command_wr_full;
                bulk_stall    <= bulk_pair && command_wr_full;
                if (command_wr_en) begin
                    bulk_index <= bulk_index + 10'd1;
                    rx_addr    <= rx_addr + 11'd1;
                    if (bulk_last) begin
                        state      <= E_BULK_WAIT;
                        bulk_index <= 10'd0;
                    end
                end else if (bulk_stall) begin
                    rx_addr <= rx_addr - 11'd1;
                    state   <= E_BULK_PRIME;
                end
            end

            // RESULTS
            // A result of an earlier command, late after its own timeout,
            // carries another command number. It is ignored together with the
            // read data ahead of it, which the executor always sends first.
            state[B_BULK_WAIT]: begin
                if (port_reset_local[1]) begin
                    status <= ST_PORT_RESET;
                    state  <= E_LOCAL;
                end else if (wait_over)
                    state <= E_DROP;
                else if (result_data) begin
                    put_bulk      <= 1'b1;
                    bulk_index    <= bulk_index + 10'd1;
                end else if (result_status) begin
                    status <= {4'd0, result_value[11:8]};
                    state  <= E_LOCAL;
                end else if (result_drop)
                    state <= E_DROP;
                else if (result_stale)
                    bulk_index <= 10'd0;
            end

            // LOCAL REPLY HEADER
            // Register replies carry number, op and status, last executed
            // number (0 when unknown here) and the echo. Bulk replies carry
            // transfer, op, status and length, and the address.
            // LOCAL waits out its first cycle, in which local_last may still
            // show the index from before entry, and then takes a word every
            // second cycle.
            state[B_LOCAL]:
                if (local_ready && !pair_busy) begin
                    reply_index    <= reply_index + 10'd1;
                    put_local      <= 1'b1;
                    if (local_last) begin
                        state     <= E_SUM;
                        udp_bytes <= (kind == KIND_REG) ? 11'd16 :
                                     ((is_read && status_ok) ? bulk_reply_bytes : 11'd12);
                    end
                end

            // IP CHECKSUM
            state[B_SUM]:
                state <= E_SUM_LENGTH;

            state[B_SUM_LENGTH]:
                state <= E_FOLD;

            state[B_FOLD]:
                state <= E_COMPLEMENT;

            state[B_COMPLEMENT]:
                state <= E_HEADER;

            // header_data is the word of this cycle's index two cycles on.
            state[B_HEADER]:
                if (!pair_busy) begin
                    put_header      <= 1'b1;
                    header_index    <= header_index + 5'd1;
                    header_at       <= {header_at[19:0], 1'b0};
                    if (header_at[20])
                        state <= E_SEND;
                end

            state[B_SEND]: begin
                tx_start      <= 1'b1;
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

    // FRAME AND REPLY DATA
    // Fields, words and sums are loaded in the states that use them, under
    // the same conditions as in the controller above, or every cycle where
    // only a registered strobe reads them, so none of them has a reset.
    always @(posedge clk) begin
        reply_word       <= reply_in;
        reply_slot       <= 10'd21 + {reply_index[8:0], 1'b0};
        request_data     <= send_number   ? {1'b1, number} :
                            send_header   ? {1'b0, op, 8'd0, address} :
                            send_argument ? {1'b0, argument} : {1'b0, fetched};
        bulk_reply_bytes <= argument[10:0] + 11'd12;
        command_wr_data  <= state[B_BULK_DATA] ? {TAG_DATA, rx_data[7:0], rx_data[15:8]} : command_word;
        result_word      <= result_rd_data;
        result_value     <= {result_word[7:0], result_word[15:8]};

        // HEADER WORDS
        peer_ip_sum      <= {1'b0, peer_ip[31:16]} + {1'b0, peer_ip[15:0]};
        header_peer      <= ({16{header_at[0] | (arp & header_at[16])}} & peer_mac[47:32]) |
                            ({16{header_at[1] | (arp & header_at[17])}} & peer_mac[31:16]) |
                            ({16{header_at[2] | (arp & header_at[18])}} & peer_mac[15:0]) |
                            ({16{arp ? header_at[19] : header_at[15]}} & peer_ip[31:16]) |
                            ({16{arp ? header_at[20] : header_at[16]}} & peer_ip[15:0]);
        header_fields    <= ({16{!arp & header_at[8]}}  & ip_total) |
                            ({16{!arp & header_at[12]}} & checksum) |
                            ({16{!arp & header_at[17]}} & own_port) |
                            ({16{!arp & header_at[18]}} & peer_port) |
                            ({16{!arp & header_at[19]}} & udp_total);
        header_fixed     <= header_constant_word;
        header_data      <= header_peer | header_fields | header_fixed;
        header_late_addr <= header_put_addr;

        // WRITE PORT
        low_half <= put_reply ? reply_put_low : local_put_low;
        tx_waddr <= second_half ? tx_waddr + 10'd1 :
                    ({10{put_reply}} & reply_put_addr) | ({10{put_local}} & local_put_addr) |
                    ({10{put_bulk}} & bulk_put_addr) | {5'd0, {5{put_header_late}} & header_late_addr};
        tx_wdata <= ({16{second_half}} & low_half) | ({16{put_reply}} & reply_put_high) |
                    ({16{put_local}} & local_put_high) | ({16{put_bulk}} & bulk_put_data) |
                    ({16{put_header_late}} & header_data);

        (* parallel_case *)
        case (1'b1)
        state[B_IDLE]: begin
            own_port           <= (frame_kind == KIND_REG) ? REG_PORT : BULK_PORT;
            peer_mac           <= frame_mac;
            peer_ip            <= frame_ip;
            peer_port          <= frame_port;
            payload_data_bytes <= frame_length - 16'd12;
        end

        state[B_FETCH_TAKE]:
            fetched[15:0] <= rx_data;

        state[B_FETCH_DONE]:
            fetched[31:16] <= rx_data;

        state[B_REG_HEAD]:
            case (word_index[1:0])
            2'd0: number <= fetched;
            2'd1: begin
                op      <= fetched[31:24];
                address <= fetched[15:0];
            end
            default: argument <= fetched;
            endcase

        state[B_REG_WAIT]:
            if (!domain_reset && !wait_over && reply_ready) begin
                reply_put_addr <= reply_first ? 10'd21 : reply_slot;
                reply_put_high <= reply_word[31:16];
                reply_put_low  <= reply_word[15:0];
            end

        state[B_BULK_HEAD]:
            case (word_index[1:0])
            2'd0: number <= fetched;
            2'd1: begin
                op       <= fetched[31:24];
                argument <= fetched;
            end
            default: ;
            endcase

        state[B_BULK_WAIT]:
            if (!port_reset_local[1] && !wait_over && result_data) begin
                bulk_put_addr <= 10'd27 + bulk_index;
                bulk_put_data <= result_value;
            end

        // reply_index runs from 0 to 3 here
        state[B_LOCAL]:
            if (local_ready && !pair_busy) begin
                local_put_addr <= 10'd21 + {7'd0, reply_index[1:0], 1'b0};
                if (kind == KIND_REG)
                    case (reply_index[1:0])
                    2'd0: begin local_put_high <= number[31:16]; local_put_low <= number[15:0]; end
                    2'd1: begin local_put_high <= {op, status}; local_put_low <= 16'd0; end
                    2'd2: begin local_put_high <= 16'd0; local_put_low <= 16'd0; end
                    default: begin local_put_high <= argument[31:16]; local_put_low <= argument[15:0]; end
                    endcase
                else
                    case (reply_index[1:0])
                    2'd0: begin local_put_high <= number[31:16]; local_put_low <= number[15:0]; end
                    2'd1: begin local_put_high <= {op, status}; local_put_low <= argument[15:0]; end
                    default: begin local_put_high <= fetched[31:16]; local_put_low <= fetched[15:0]; end
                    endcase
            end

        // IP CHECKSUM
        state[B_SUM]: begin
            checksum_sum <= HEADER_CONSTANT + {3'd0, peer_ip_sum};
            ip_total     <= {5'd0, udp_bytes} + 16'd28;
            udp_total    <= {5'd0, udp_bytes} + 16'd8;
        end

        state[B_SUM_LENGTH]:
            checksum_sum <= checksum_sum + {9'd0, udp_bytes};

        state[B_FOLD]:
            checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};

        state[B_COMPLEMENT]:
            checksum <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});

        state[B_HEADER]:
            if (!pair_busy)
                header_put_addr <= header_index;

        state[B_SEND]:
            tx_length <= (kind == KIND_ARP) ? 11'd42 : udp_bytes + 11'd42;

        default: ;
        endcase
    end

`ifndef SYNTHESIS
    // Two write requests in one cycle would lose one of them.
    always @(posedge clk)
        if (!rst) begin
            if ({3'd0, second_half} + put_reply + put_local + put_bulk + put_header_late > 4'd1)
                $display("FAIL %0t eth_engine: transmit buffer write requests collide", $time);
            if (reply_valid[domain] && (reply_fresh || reply_checked || reply_ready))
                $display("FAIL %0t eth_engine: reply words closer than four cycles", $time);
        end
`endif

endmodule
