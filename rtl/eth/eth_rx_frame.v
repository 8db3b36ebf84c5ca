// Receive parser: stores frames into two buffer slots and checks addresses, ARP, IPv4 and UDP on the fly.
module eth_rx_frame #(
    parameter [47:0] MAC_ADDRESS = 48'h024D52540001,
    parameter [31:0] IP_ADDRESS  = 32'hC0A80A02,
    parameter [15:0] REG_PORT    = 16'd50000,
    parameter [15:0] BULK_PORT   = 16'd50001
) (
    input  wire        clk,
    input  wire        rst,

    // receive-to-transmit FIFO, first-word fall-through
    output wire        fifo_rd_en,
    input  wire [9:0]  fifo_rd_data,
    input  wire        fifo_rd_empty,

    // descriptor of the oldest ready slot, registered one cycle behind frame_ready
    output wire        frame_ready,
    output wire        frame_slot,
    output reg  [1:0]  frame_kind,      // 1 ARP request, 2 register port, 3 bulk port
    output reg  [47:0] frame_mac,
    output reg  [31:0] frame_ip,
    output reg  [15:0] frame_port,
    output reg  [15:0] frame_length,    // UDP payload bytes
    input  wire        frame_release,

    // payload read, two cycles latency
    input  wire [10:0] read_addr,
    output wire [15:0] read_data,

    output reg  [15:0] dropped_frames
);

    localparam KIND_ARP  = 2'd1;
    localparam KIND_REG  = 2'd2;
    localparam KIND_BULK = 2'd3;

    // SLOTS
    reg  [1:0]  slot_full;
    reg         oldest;
    reg  [1:0]  kind_store   [0:1];
    reg  [47:0] mac_store    [0:1];
    reg  [31:0] ip_store     [0:1];
    reg  [15:0] port_store   [0:1];
    reg  [15:0] length_store [0:1];

    assign frame_ready  = slot_full[oldest];
    assign frame_slot   = oldest;

    // BUFFER
    // Two 2,048 x 9 blocks, one per byte of the word.
    reg         write_enable;
    reg  [10:0] write_addr;
    reg  [15:0] write_data;

    eth_ebr #(.WIDTH(8)) buffer_high (
        .clk(clk), .write_enable(write_enable), .write_addr(write_addr),
        .write_data(write_data[15:8]), .read_addr(read_addr), .read_data(read_data[15:8]));

    eth_ebr #(.WIDTH(8)) buffer_low (
        .clk(clk), .write_enable(write_enable), .write_addr(write_addr),
        .write_data(write_data[7:0]), .read_addr(read_addr), .read_data(read_data[7:0]));

    // PARSE STATE
    // After the last byte the sums are folded over three cycles, and the
    // frame is kept or dropped in the sixth.
    localparam P_FRAME  = 3'd0;
    localparam P_FOLD   = 3'd1;
    localparam P_SUM    = 3'd2;
    localparam P_CHECK  = 3'd3;
    localparam P_ACCEPT = 3'd4;
    localparam P_SELECT = 3'd5;
    localparam P_DECIDE = 3'd6;

    reg  [2:0]  phase;
    reg         slot;
    reg         slot_ok;          // a free slot was taken at the first byte
    reg  [10:0] position;
    reg         position_full;    // position == 11'h7FF
    reg  [7:0]  previous;
    reg         good;
    reg         crc_ok;
    reg         for_us;
    reg         broadcast;
    reg  [15:0] ethertype;
    reg         is_arp;           // ethertype 0x0806
    reg         is_ip;            // ethertype 0x0800
    reg  [47:0] source_mac;
    reg  [31:0] source_ip;
    reg  [31:0] target_ip;
    reg         arp_hardware_ok;  // Ethernet
    reg         arp_protocol_ok;  // IPv4
    reg         arp_sizes_ok;
    reg         arp_op_ok;        // request
    reg         ip_version_ok;    // version 4, IHL 5
    reg         ip_fragment_ok;
    reg         ip_protocol_ok;   // UDP
    reg         ip_target_ok;     // our address
    reg  [15:0] total_length;
    reg         total_ok;         // total_length >= 28
    reg  [15:0] source_port;
    reg  [15:0] dest_port;
    reg  [15:0] udp_length;
    reg  [15:0] ip_payload;       // total_length - 20
    reg         udp_length_ok;    // udp_length == ip_payload
    reg  [16:0] udp_extra;        // pseudo-header protocol and length
    reg  [15:0] udp_checksum;
    reg  [19:0] ip_sum;
    reg  [25:0] udp_sum;
    reg  [16:0] ip_fold;
    reg  [16:0] ip_folded;
    reg  [16:0] udp_partial;
    reg  [17:0] udp_fold;
    reg  [16:0] udp_folded;
    reg         arp_match;
    reg         udp_match;        // addresses, header, lengths and port
    reg         udp_unchecked;    // checksum field 0
    reg  [16:0] frame_bytes_needed;
    reg         long_enough;      // position >= frame_bytes_needed
    reg  [16:0] udp_left;         // UDP bytes after this one, negative past the end
    reg         keep_arp;
    reg         keep_udp;         // all but the checksums
    reg         accept_arp;
    reg         accept_udp;       // all but the UDP checksum
    reg         udp_sum_ok;
    reg  [1:0]  store_to;         // slot written in the decide cycle
    reg         frame_seen;
    reg         ip_sum_ok;
    reg         to_reg_port;

    // INPUT STAGE
    // Each byte is held for one cycle, so the checks below see registers only.
    reg         byte_valid;
    reg         byte_end;
    reg         byte_good;
    reg  [7:0]  data;
    reg  [15:0] weighted;         // data in the half of its word
    reg  [5:0]  byte_is_mac;      // data equals byte k of our MAC address
    reg  [3:0]  byte_is_ip;       // data equals byte k of our IP address
    reg         byte_is_ones;
    reg         byte_is_00, byte_is_01, byte_is_04, byte_is_45, byte_is_11;
    reg         byte_is_06, byte_is_08, byte_low_zero;  // low_zero: bits 5:0 clear
    reg         previous_is_00, previous_is_06, previous_is_08, previous_low_zero;

    // POSITION DECODE
    // at[k] is position == k for the header bytes, and each field range is a
    // flag that moves with the position. Both are set for the next byte as the
    // position advances, which keeps the compares off the capture enables.
    reg  [41:0] at;
    reg         in_dst_mac;       // 0 to 5
    reg         in_src_mac;       // 6 to 11
    reg         in_ip_header;     // 14 to 33
    reg         in_pseudo;        // 26 to 33, UDP pseudo header
    reg         in_ip_src;        // 26 to 29
    reg         in_ip_dst;        // 30 to 33
    reg         in_arp_mac;       // 22 to 27
    reg         in_arp_ip;        // 28 to 31
    reg         in_target;        // 38 to 41
    reg         past_header;      // 34 on

    wire        take    = byte_valid && !byte_end;
    wire        advance = take && !position_full;
    wire        in_udp  = past_header && !udp_left[16];

    // The address bytes are compared in the input stage, and the position
    // picks the flag.
    wire        ip_match  = byte_is_ip[position[1:0] - 2'd2];
    wire        mac_match = byte_is_mac[position[2:0]];
    wire [15:0] word     = {previous, data};
    wire        next_odd = advance ? !position[0] : position[0];

    integer     slot_index;
    integer     descriptor_index;

    // The byte with the end marker stops the reads until the frame is decided.
    assign fifo_rd_en = (phase == P_FRAME) && !fifo_rd_empty && !(byte_valid && byte_end);

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase              <= P_FRAME;
            slot_full          <= 2'b00;
            oldest             <= 1'b0;
            frame_kind         <= 2'd0;
            byte_valid         <= 1'b0;
            byte_end           <= 1'b0;
            byte_good          <= 1'b0;
            byte_is_mac        <= 6'd0;
            byte_is_ip         <= 4'd0;
            byte_is_ones       <= 1'b0;
            byte_is_00         <= 1'b0;
            byte_is_01         <= 1'b0;
            byte_is_04         <= 1'b0;
            byte_is_45         <= 1'b0;
            byte_is_11         <= 1'b0;
            byte_is_06         <= 1'b0;
            byte_is_08         <= 1'b0;
            byte_low_zero      <= 1'b0;
            previous_is_00     <= 1'b0;
            previous_is_06     <= 1'b0;
            previous_is_08     <= 1'b0;
            previous_low_zero  <= 1'b0;
            at                 <= 42'd1;
            in_dst_mac         <= 1'b1;
            in_src_mac         <= 1'b0;
            in_ip_header       <= 1'b0;
            in_pseudo          <= 1'b0;
            in_ip_src          <= 1'b0;
            in_ip_dst          <= 1'b0;
            in_arp_mac         <= 1'b0;
            in_arp_ip          <= 1'b0;
            in_target          <= 1'b0;
            past_header        <= 1'b0;
            slot               <= 1'b0;
            slot_ok            <= 1'b0;
            position           <= 11'd0;
            position_full      <= 1'b0;
            good               <= 1'b0;
            crc_ok             <= 1'b0;
            for_us             <= 1'b0;
            broadcast          <= 1'b0;
            is_arp             <= 1'b0;
            is_ip              <= 1'b0;
            arp_hardware_ok    <= 1'b0;
            arp_protocol_ok    <= 1'b0;
            arp_sizes_ok       <= 1'b0;
            arp_op_ok          <= 1'b0;
            ip_version_ok      <= 1'b0;
            ip_fragment_ok     <= 1'b0;
            ip_protocol_ok     <= 1'b0;
            ip_target_ok       <= 1'b0;
            total_ok           <= 1'b0;
            udp_length_ok      <= 1'b0;
            arp_match          <= 1'b0;
            udp_match          <= 1'b0;
            udp_unchecked      <= 1'b0;
            ip_sum_ok          <= 1'b0;
            long_enough        <= 1'b0;
            keep_arp           <= 1'b0;
            keep_udp           <= 1'b0;
            accept_arp         <= 1'b0;
            accept_udp         <= 1'b0;
            udp_sum_ok         <= 1'b0;
            store_to           <= 2'b00;
            frame_seen         <= 1'b0;
            to_reg_port        <= 1'b0;
            write_enable       <= 1'b0;
            dropped_frames     <= 16'd0;
        end else begin
            write_enable <= 1'b0;
            store_to     <= 2'b00;
            byte_valid   <= fifo_rd_en;
            byte_end     <= fifo_rd_data[9];
            byte_good    <= fifo_rd_data[8];
            byte_is_mac  <= {fifo_rd_data[7:0] == MAC_ADDRESS[7:0],   fifo_rd_data[7:0] == MAC_ADDRESS[15:8],
                             fifo_rd_data[7:0] == MAC_ADDRESS[23:16], fifo_rd_data[7:0] == MAC_ADDRESS[31:24],
                             fifo_rd_data[7:0] == MAC_ADDRESS[39:32], fifo_rd_data[7:0] == MAC_ADDRESS[47:40]};
            byte_is_ip   <= {fifo_rd_data[7:0] == IP_ADDRESS[7:0],   fifo_rd_data[7:0] == IP_ADDRESS[15:8],
                             fifo_rd_data[7:0] == IP_ADDRESS[23:16], fifo_rd_data[7:0] == IP_ADDRESS[31:24]};
            byte_is_ones <= fifo_rd_data[7:0] == 8'hFF;
            byte_is_00   <= fifo_rd_data[7:0] == 8'h00;
            byte_is_01   <= fifo_rd_data[7:0] == 8'h01;
            byte_is_04   <= fifo_rd_data[7:0] == 8'h04;
            byte_is_45   <= fifo_rd_data[7:0] == 8'h45;
            byte_is_11   <= fifo_rd_data[7:0] == 8'h11;
            byte_is_06   <= fifo_rd_data[7:0] == 8'h06;
            byte_is_08   <= fifo_rd_data[7:0] == 8'h08;
            byte_low_zero <= fifo_rd_data[5:0] == 6'd0;

            frame_kind   <= kind_store[oldest];

            if (frame_release) begin
                slot_full[oldest] <= 1'b0;
                oldest            <= ~oldest;
            end

            // These follow their header fields a cycle or more late, well
            // before their use.
            total_ok      <= total_length >= 16'd28;
            udp_length_ok <= udp_length == ip_payload;
            is_arp        <= ethertype == 16'h0806;
            is_ip         <= ethertype == 16'h0800;

            if (advance) begin
                position      <= position + 11'd1;
                position_full <= position == 11'h7FE;
                at            <= {at[40:0], 1'b0};
                in_dst_mac    <= in_dst_mac & !at[5];
                in_src_mac    <= at[5]  | (in_src_mac & !at[11]);
                in_ip_header  <= at[13] | (in_ip_header & !at[33]);
                in_pseudo     <= at[25] | (in_pseudo & !at[33]);
                in_ip_src     <= at[25] | (in_ip_src & !at[29]);
                in_ip_dst     <= at[29] | (in_ip_dst & !at[33]);
                in_arp_mac    <= at[21] | (in_arp_mac & !at[27]);
                in_arp_ip     <= at[27] | (in_arp_ip & !at[31]);
                in_target     <= at[37] | (in_target & !at[41]);
                past_header   <= at[33] | past_header;
            end

            // FRAME BYTES
            // A byte in the input stage implies the frame phase.
            if (take) begin
                previous_is_00    <= byte_is_00;
                previous_is_06    <= byte_is_06;
                previous_is_08    <= byte_is_08;
                previous_low_zero <= byte_low_zero;

                // SLOT CHOICE
                if (at[0]) begin
                    slot_ok   <= !(slot_full[0] && slot_full[1]);
                    slot      <= slot_full[oldest] ? ~oldest : oldest;
                    good      <= 1'b1;
                    for_us    <= 1'b1;
                    broadcast <= 1'b1;
                    arp_hardware_ok <= 1'b1;
                    arp_protocol_ok <= 1'b1;
                    arp_sizes_ok    <= 1'b1;
                    arp_op_ok       <= 1'b1;
                    ip_version_ok   <= 1'b1;
                    ip_fragment_ok  <= 1'b1;
                    ip_protocol_ok  <= 1'b1;
                    ip_target_ok    <= 1'b1;
                end

                // STORE
                if (position[0])
                    write_enable <= 1'b1;
                if (position_full)
                    good <= 1'b0;

                // ETHERNET HEADER
                if (in_dst_mac) begin
                    if (!mac_match)
                        for_us <= 1'b0;
                    if (!byte_is_ones)
                        broadcast <= 1'b0;
                end

                // ARP
                if (at[15] && !(previous_is_00 && byte_is_01)) arp_hardware_ok <= 1'b0;
                if (at[17] && !(previous_is_08 && byte_is_00)) arp_protocol_ok <= 1'b0;
                if (at[19] && !(previous_is_06 && byte_is_04)) arp_sizes_ok <= 1'b0;
                if (at[21] && !(previous_is_00 && byte_is_01)) arp_op_ok <= 1'b0;

                // IPV4
                if (at[14] && !byte_is_45) ip_version_ok <= 1'b0;
                // No fragments: MF clear and offset zero, DF ignored.
                if (at[21] && !(previous_low_zero && byte_is_00)) ip_fragment_ok <= 1'b0;
                if (at[23] && !byte_is_11) ip_protocol_ok <= 1'b0;
                if (in_ip_dst && !ip_match)
                    ip_target_ok <= 1'b0;
            end

            case (phase)
            P_FRAME:
                if (byte_valid && byte_end) begin
                    phase  <= P_FOLD;
                    crc_ok <= byte_good;
                end

            P_FOLD: begin
                arp_match   <= (for_us | broadcast) && is_arp && arp_hardware_ok && arp_protocol_ok &&
                               arp_sizes_ok && arp_op_ok && target_ip == IP_ADDRESS;
                udp_match   <= for_us && is_ip && ip_version_ok && ip_fragment_ok && ip_protocol_ok &&
                               ip_target_ok && total_ok && udp_length_ok &&
                               (dest_port == REG_PORT || dest_port == BULK_PORT);
                long_enough   <= {6'd0, position} >= frame_bytes_needed;
                udp_unchecked <= udp_checksum == 16'd0;
                to_reg_port   <= dest_port == REG_PORT;
                phase         <= P_SUM;
            end

            P_SUM: begin
                keep_arp  <= crc_ok && good && slot_ok && !at[0] && arp_match;
                keep_udp  <= crc_ok && good && slot_ok && udp_match && long_enough;
                phase     <= P_CHECK;
            end

            P_CHECK: begin
                ip_sum_ok  <= ip_folded == 17'h0FFFF;
                frame_seen <= !at[0];
                phase      <= P_ACCEPT;
            end

            // The decide cycle writes the slot's descriptor with a registered
            // enable.
            P_ACCEPT: begin
                accept_arp <= keep_arp;
                accept_udp <= keep_udp && ip_sum_ok;
                udp_sum_ok <= udp_unchecked || udp_folded == 17'h0FFFF;
                phase      <= P_SELECT;
            end

            P_SELECT: begin
                store_to[0] <= !slot && (accept_arp || (accept_udp && udp_sum_ok));
                store_to[1] <= slot && (accept_arp || (accept_udp && udp_sum_ok));
                phase       <= P_DECIDE;
            end

            default: begin
                phase         <= P_FRAME;
                position      <= 11'd0;
                position_full <= 1'b0;
                at            <= 42'd1;
                in_dst_mac    <= 1'b1;
                in_src_mac    <= 1'b0;
                in_ip_header  <= 1'b0;
                in_pseudo     <= 1'b0;
                in_ip_src     <= 1'b0;
                in_ip_dst     <= 1'b0;
                in_arp_mac    <= 1'b0;
                in_arp_ip     <= 1'b0;
                in_target     <= 1'b0;
                past_header   <= 1'b0;
                if (store_to == 2'b00 && frame_seen)
                    dropped_frames <= dropped_frames + 16'd1;
            end
            endcase

            // SLOT TAKEN
            // store_to is a one-cycle pulse, in the decide cycle.
            for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1)
                if (store_to[slot_index])
                    slot_full[slot_index] <= 1'b1;
        end

    // FRAME DATA
    // Header fields and buffer words are loaded as their bytes pass, the sums
    // are cleared by the first byte of every frame, and the descriptor words
    // are read only while a slot is ready, so none of them has a reset.
    always @(posedge clk) begin
        data     <= fifo_rd_data[7:0];
        weighted <= next_odd ? {8'd0, fifo_rd_data[7:0]} : {fifo_rd_data[7:0], 8'd0};

        frame_mac    <= mac_store[oldest];
        frame_ip     <= ip_store[oldest];
        frame_port   <= port_store[oldest];
        frame_length <= length_store[oldest];

        frame_bytes_needed <= {1'b0, total_length} + 17'd18;
        ip_payload         <= total_length - 16'd20;
        udp_extra          <= {1'b0, udp_length} + 17'd17;
        if (!past_header)
            udp_left <= {1'b0, total_length} - 17'd21;
        else if (advance)
            udp_left <= udp_left - 17'd1;

        if (take) begin
            previous <= data;
            if (at[0]) begin
                ip_sum  <= 20'd0;
                udp_sum <= 26'd0;
            end
            if (position[0]) begin
                write_addr <= {slot, position[10:1]};
                write_data <= word;
            end

            // ETHERNET AND ARP
            if (in_src_mac)
                source_mac <= {source_mac[39:0], data};
            if (at[13])
                ethertype <= word;
            if (in_arp_mac && is_arp)
                source_mac <= {source_mac[39:0], data};
            if (in_arp_ip && is_arp)
                source_ip <= {source_ip[23:0], data};
            if (in_target)
                target_ip <= {target_ip[23:0], data};

            // IPV4
            if (in_ip_header)
                ip_sum <= ip_sum + {4'd0, weighted};
            if (at[17]) total_length <= word;
            if (in_ip_src && is_ip)
                source_ip <= {source_ip[23:0], data};

            // UDP
            if (in_pseudo || in_udp)
                udp_sum <= udp_sum + {10'd0, weighted};
            if (at[35]) source_port  <= word;
            if (at[37]) dest_port    <= word;
            if (at[39]) udp_length   <= word;
            if (at[41]) udp_checksum <= word;
        end

        // DESCRIPTOR
        // Enabled by the registered store_to alone, which the reset clears,
        // so the wide slot words carry no reset term in their enables.
        for (descriptor_index = 0; descriptor_index < 2; descriptor_index = descriptor_index + 1)
            if (store_to[descriptor_index]) begin
                kind_store[descriptor_index]   <= accept_arp ? KIND_ARP : to_reg_port ? KIND_REG : KIND_BULK;
                mac_store[descriptor_index]    <= source_mac;
                ip_store[descriptor_index]     <= source_ip;
                port_store[descriptor_index]   <= accept_arp ? 16'd0 : source_port;
                length_store[descriptor_index] <= accept_arp ? 16'd0 : udp_length - 16'd8;
            end

        // CHECKSUM FOLDS
        case (phase)
        P_FOLD: begin
            ip_fold     <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
            udp_partial <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
        end
        P_SUM: begin
            ip_folded <= {1'b0, ip_fold[15:0]} + {16'd0, ip_fold[16]};
            udp_fold  <= {1'b0, udp_partial} + {1'b0, udp_extra};
        end
        P_CHECK:
            udp_folded <= {1'b0, udp_fold[15:0]} + {15'd0, udp_fold[17:16]};
        default: ;
        endcase
    end

endmodule
