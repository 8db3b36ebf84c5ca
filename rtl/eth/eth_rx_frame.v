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

    // descriptor of the oldest ready slot
    output wire        frame_ready,
    output wire        frame_slot,
    output wire [1:0]  frame_kind,      // 1 ARP request, 2 register port, 3 bulk port
    output wire [47:0] frame_mac,
    output wire [31:0] frame_ip,
    output wire [15:0] frame_port,
    output wire [15:0] frame_length,    // UDP payload bytes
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
    assign frame_kind   = kind_store[oldest];
    assign frame_mac    = mac_store[oldest];
    assign frame_ip     = ip_store[oldest];
    assign frame_port   = port_store[oldest];
    assign frame_length = length_store[oldest];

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
    localparam P_FRAME  = 2'd0;
    localparam P_FOLD   = 2'd1;
    localparam P_CHECK  = 2'd2;
    localparam P_DECIDE = 2'd3;

    reg  [1:0]  phase;
    reg         slot;
    reg         slot_ok;          // a free slot was taken at the first byte
    reg  [10:0] position;
    reg  [7:0]  previous;
    reg         good;
    reg         crc_ok;
    reg         for_us;
    reg         broadcast;
    reg  [15:0] ethertype;
    reg  [47:0] source_mac;
    reg  [31:0] source_ip;
    reg  [31:0] target_ip;
    reg         arp_ok;
    reg         ip_ok;
    reg  [15:0] total_length;
    reg  [15:0] source_port;
    reg  [15:0] dest_port;
    reg  [15:0] udp_length;
    reg  [15:0] udp_checksum;
    reg  [19:0] ip_sum;
    reg  [25:0] udp_sum;
    reg  [16:0] ip_fold;
    reg  [17:0] udp_fold;
    reg         arp_match;
    reg         udp_match;        // addresses, header, lengths and port
    reg         udp_unchecked;    // checksum field 0
    reg  [16:0] frame_bytes_needed;
    reg  [15:0] udp_end;          // first position after the UDP datagram
    reg         keep_arp;
    reg         keep_udp;         // all but the checksums
    reg         frame_seen;
    reg         ip_sum_ok;
    reg         udp_sum_ok;
    reg         to_reg_port;

    wire [7:0]  data     = fifo_rd_data[7:0];
    wire [1:0]  ip_byte  = position[1:0] - 2'd2;
    wire [7:0]  ip_expected = (ip_byte == 2'd0) ? IP_ADDRESS[31:24] : (ip_byte == 2'd1) ? IP_ADDRESS[23:16] :
                              (ip_byte == 2'd2) ? IP_ADDRESS[15:8] : IP_ADDRESS[7:0];
    wire [7:0]  mac_expected = (position[2:0] == 3'd0) ? MAC_ADDRESS[47:40] :
                               (position[2:0] == 3'd1) ? MAC_ADDRESS[39:32] :
                               (position[2:0] == 3'd2) ? MAC_ADDRESS[31:24] :
                               (position[2:0] == 3'd3) ? MAC_ADDRESS[23:16] :
                               (position[2:0] == 3'd4) ? MAC_ADDRESS[15:8] : MAC_ADDRESS[7:0];
    wire        frame_end = fifo_rd_data[9];
    wire        crc_good  = fifo_rd_data[8];
    wire [15:0] word     = {previous, data};
    wire [15:0] weighted = position[0] ? {8'd0, data} : {data, 8'd0};

    assign fifo_rd_en = (phase == P_FRAME) && !fifo_rd_empty;

    always @(posedge clk or posedge rst)
        if (rst) begin
            phase          <= P_FRAME;
            slot_full      <= 2'b00;
            oldest         <= 1'b0;
            slot           <= 1'b0;
            slot_ok        <= 1'b0;
            position       <= 11'd0;
            previous       <= 8'd0;
            good           <= 1'b0;
            crc_ok         <= 1'b0;
            for_us         <= 1'b0;
            broadcast      <= 1'b0;
            ethertype      <= 16'd0;
            source_mac     <= 48'd0;
            source_ip      <= 32'd0;
            target_ip      <= 32'd0;
            arp_ok         <= 1'b0;
            ip_ok          <= 1'b0;
            total_length   <= 16'd0;
            source_port    <= 16'd0;
            dest_port      <= 16'd0;
            udp_length     <= 16'd0;
            udp_checksum   <= 16'd0;
            ip_sum         <= 20'd0;
            udp_sum        <= 26'd0;
            ip_fold        <= 17'd0;
            udp_fold       <= 18'd0;
            arp_match      <= 1'b0;
            udp_match      <= 1'b0;
            udp_unchecked  <= 1'b0;
            ip_sum_ok      <= 1'b0;
            udp_sum_ok     <= 1'b0;
            frame_bytes_needed <= 17'd0;
            udp_end        <= 16'd0;
            keep_arp       <= 1'b0;
            keep_udp       <= 1'b0;
            frame_seen     <= 1'b0;
            to_reg_port    <= 1'b0;
            write_enable   <= 1'b0;
            write_addr     <= 11'd0;
            write_data     <= 16'd0;
            dropped_frames <= 16'd0;
        end else begin
            write_enable <= 1'b0;

            if (frame_release) begin
                slot_full[oldest] <= 1'b0;
                oldest            <= ~oldest;
            end

            // Both follow total_length one cycle late, well before their use.
            frame_bytes_needed <= {1'b0, total_length} + 17'd18;
            udp_end            <= total_length + 16'd14;

            case (phase)
            P_FRAME:
                if (!fifo_rd_empty) begin
                    if (frame_end) begin
                        phase  <= P_FOLD;
                        crc_ok <= crc_good;
                    end
                    else begin
                        previous <= data;
                        if (position != 11'h7FF)
                            position <= position + 11'd1;

                        // SLOT CHOICE
                        if (position == 11'd0) begin
                            slot_ok   <= !(slot_full[0] && slot_full[1]);
                            slot      <= slot_full[oldest] ? ~oldest : oldest;
                            good      <= 1'b1;
                            for_us    <= 1'b1;
                            broadcast <= 1'b1;
                            arp_ok    <= 1'b1;
                            ip_ok     <= 1'b1;
                            ip_sum    <= 20'd0;
                            udp_sum   <= 26'd0;
                        end

                        // STORE
                        if (position[0]) begin
                            write_enable <= 1'b1;
                            write_addr   <= {slot, position[10:1]};
                            write_data   <= word;
                        end
                        if (position == 11'h7FF)
                            good <= 1'b0;

                        // ETHERNET HEADER
                        if (position < 11'd6) begin
                            if (data != mac_expected)
                                for_us <= 1'b0;
                            if (data != 8'hFF)
                                broadcast <= 1'b0;
                        end
                        if (position >= 11'd6 && position < 11'd12)
                            source_mac <= {source_mac[39:0], data};
                        if (position == 11'd13)
                            ethertype <= word;

                        // ARP
                        if (position == 11'd15 && word != 16'h0001) arp_ok <= 1'b0;
                        if (position == 11'd17 && word != 16'h0800) arp_ok <= 1'b0;
                        if (position == 11'd19 && word != 16'h0604) arp_ok <= 1'b0;
                        if (position == 11'd21 && word != 16'h0001) arp_ok <= 1'b0;
                        if (position >= 11'd22 && position < 11'd28 && ethertype == 16'h0806)
                            source_mac <= {source_mac[39:0], data};
                        if (position >= 11'd28 && position < 11'd32 && ethertype == 16'h0806)
                            source_ip <= {source_ip[23:0], data};
                        if (position >= 11'd38 && position < 11'd42)
                            target_ip <= {target_ip[23:0], data};

                        // IPV4
                        if (position >= 11'd14 && position < 11'd34)
                            ip_sum <= ip_sum + {4'd0, weighted};
                        if (position == 11'd14 && data != 8'h45) ip_ok <= 1'b0;
                        if (position == 11'd17) total_length <= word;
                        // No fragments: MF clear and offset zero, DF ignored.
                        if (position == 11'd21 && (word & 16'h3FFF) != 16'd0) ip_ok <= 1'b0;
                        if (position == 11'd23 && data != 8'd17) ip_ok <= 1'b0;
                        if (position >= 11'd26 && position < 11'd30 && ethertype == 16'h0800)
                            source_ip <= {source_ip[23:0], data};
                        if (position >= 11'd30 && position < 11'd34 &&
                            data != ip_expected)
                            ip_ok <= 1'b0;

                        // UDP
                        if (position >= 11'd26 && position < 11'd34)
                            udp_sum <= udp_sum + {10'd0, weighted};
                        if (position >= 11'd34 && {5'd0, position} < udp_end)
                            udp_sum <= udp_sum + {10'd0, weighted};
                        if (position == 11'd35) source_port  <= word;
                        if (position == 11'd37) dest_port    <= word;
                        if (position == 11'd39) udp_length   <= word;
                        if (position == 11'd41) udp_checksum <= word;
                    end
                end

            P_FOLD: begin
                ip_fold  <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
                udp_fold <= {2'b0, udp_sum[15:0]} + {8'd0, udp_sum[25:16]} + 18'd17 + {2'b0, udp_length};
                arp_match <= (for_us | broadcast) && ethertype == 16'h0806 && arp_ok && target_ip == IP_ADDRESS;
                udp_match <= for_us && ethertype == 16'h0800 && ip_ok && total_length >= 16'd28 &&
                             {6'd0, position} >= frame_bytes_needed &&
                             udp_length == total_length - 16'd20 &&
                             (dest_port == REG_PORT || dest_port == BULK_PORT);
                udp_unchecked <= udp_checksum == 16'd0;
                to_reg_port   <= dest_port == REG_PORT;
                phase    <= P_CHECK;
            end

            P_CHECK: begin
                ip_sum_ok  <= ({1'b0, ip_fold[15:0]} + {16'd0, ip_fold[16]}) == 17'h0FFFF;
                keep_arp   <= crc_ok && good && slot_ok && position != 11'd0 && arp_match;
                keep_udp   <= crc_ok && good && slot_ok && udp_match;
                frame_seen <= position != 11'd0;
                udp_sum_ok <= udp_unchecked ||
                              ({1'b0, udp_fold[15:0]} + {15'd0, udp_fold[17:16]}) == 17'h0FFFF;
                phase      <= P_DECIDE;
            end

            default: begin
                phase    <= P_FRAME;
                position <= 11'd0;
                if (keep_arp) begin
                    slot_full[slot]    <= 1'b1;
                    kind_store[slot]   <= KIND_ARP;
                    mac_store[slot]    <= source_mac;
                    ip_store[slot]     <= source_ip;
                    port_store[slot]   <= 16'd0;
                    length_store[slot] <= 16'd0;
                end else if (keep_udp && ip_sum_ok && udp_sum_ok) begin
                    slot_full[slot]    <= 1'b1;
                    kind_store[slot]   <= to_reg_port ? KIND_REG : KIND_BULK;
                    mac_store[slot]    <= source_mac;
                    ip_store[slot]     <= source_ip;
                    port_store[slot]   <= source_port;
                    length_store[slot] <= udp_length - 16'd8;
                end else if (frame_seen)
                    dropped_frames <= dropped_frames + 16'd1;
            end
            endcase
        end

endmodule
