// HOST ADDRESSES
localparam [47:0] HOST_MAC    = 48'h02AA55000042;
localparam [31:0] HOST_IP     = 32'hC0A80A01;
localparam [15:0] HOST_PORT   = 16'd40000;
localparam [47:0] DEVICE_MAC  = 48'h024D52540001;
localparam [31:0] DEVICE_IP   = 32'hC0A80A02;
localparam [15:0] REG_PORT    = 16'd50000;
localparam [15:0] BULK_PORT   = 16'd50001;

localparam [7:0] OP_OPEN = 8'd1, OP_READ = 8'd2, OP_WRITE = 8'd3, OP_BULK_OPEN = 8'd4;
localparam [7:0] BULK_READ = 8'd1, BULK_WRITE = 8'd2;
localparam [7:0] ST_OK = 8'd0, ST_RESTARTED = 8'd1, ST_NO_SESSION = 8'd2, ST_WRONG_NUMBER = 8'd3,
                 ST_PORT_RESET = 8'd4, ST_NO_ACK = 8'd5, ST_BAD_REQUEST = 8'd6, ST_REFUSED = 8'd7;

// FRAME UNDER CONSTRUCTION
reg [7:0]  frame [0:2047];
integer    frame_length;
reg [7:0]  payload [0:1535];
integer    payload_length;
reg [7:0]  saved [0:2047];
integer    saved_length;
reg        spoil_ip_checksum;
reg        spoil_udp_checksum;
reg        spoil_fcs;

// WIRE QUEUE TOWARDS THE DEVICE: {valid, byte}
reg [8:0]  phy_queue [0:262143];
integer    phy_write;
integer    phy_read;

function [31:0] crc_byte;
    input [31:0] crc;
    input [7:0]  data;
    integer      k;
    begin
        crc_byte = crc ^ {24'd0, data};
        for (k = 0; k < 8; k = k + 1)
            crc_byte = crc_byte[0] ? ((crc_byte >> 1) ^ 32'hEDB88320) : (crc_byte >> 1);
    end
endfunction

task put16;
    input integer    position;
    input [15:0]     value;
    begin
        frame[position]     = value[15:8];
        frame[position + 1] = value[7:0];
    end
endtask

task put32;
    input integer    position;
    input [31:0]     value;
    begin
        put16(position, value[31:16]);
        put16(position + 2, value[15:0]);
    end
endtask

task pay32;
    input integer    position;
    input [31:0]     value;
    begin
        payload[position]     = value[31:24];
        payload[position + 1] = value[23:16];
        payload[position + 2] = value[15:8];
        payload[position + 3] = value[7:0];
    end
endtask

task build_udp;
    input [15:0] dest_port;
    integer      i;
    reg   [31:0] sum;
    begin
        put16(0, DEVICE_MAC[47:32]); put16(2, DEVICE_MAC[31:16]); put16(4, DEVICE_MAC[15:0]);
        put16(6, HOST_MAC[47:32]);   put16(8, HOST_MAC[31:16]);   put16(10, HOST_MAC[15:0]);
        put16(12, 16'h0800);
        put16(14, 16'h4500); put16(16, 28 + payload_length); put16(18, 16'h1234);
        put16(20, 16'h4000); put16(22, 16'h4011); put16(24, 16'h0000);
        put32(26, HOST_IP); put32(30, DEVICE_IP);
        put16(34, HOST_PORT); put16(36, dest_port); put16(38, 8 + payload_length); put16(40, 16'h0000);
        for (i = 0; i < payload_length; i = i + 1)
            frame[42 + i] = payload[i];
        frame_length = 42 + payload_length;
        for (i = frame_length; i < 60; i = i + 1)
            frame[i] = 8'h00;
        if (frame_length < 60)
            frame_length = 60;

        sum = 0;
        for (i = 14; i < 34; i = i + 2)
            sum = sum + {frame[i], frame[i + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        put16(24, ~sum[15:0] ^ (spoil_ip_checksum ? 16'h0100 : 16'h0000));

        sum = 17 + 8 + payload_length;
        for (i = 26; i < 34; i = i + 2)
            sum = sum + {frame[i], frame[i + 1]};
        for (i = 34; i < 42 + payload_length; i = i + 2)
            sum = sum + {frame[i], (i + 1 < 42 + payload_length) ? frame[i + 1] : 8'h00};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum[15:0] = ~sum[15:0];
        if (sum[15:0] == 16'h0000)
            sum[15:0] = 16'hFFFF;
        put16(40, sum[15:0] ^ (spoil_udp_checksum ? 16'h0001 : 16'h0000));
    end
endtask

task build_arp_request;
    integer i;
    begin
        put16(0, 16'hFFFF); put16(2, 16'hFFFF); put16(4, 16'hFFFF);
        put16(6, HOST_MAC[47:32]); put16(8, HOST_MAC[31:16]); put16(10, HOST_MAC[15:0]);
        put16(12, 16'h0806); put16(14, 16'h0001); put16(16, 16'h0800); put16(18, 16'h0604);
        put16(20, 16'h0001);
        put16(22, HOST_MAC[47:32]); put16(24, HOST_MAC[31:16]); put16(26, HOST_MAC[15:0]);
        put32(28, HOST_IP);
        put16(32, 16'h0000); put16(34, 16'h0000); put16(36, 16'h0000);
        put32(38, DEVICE_IP);
        for (i = 42; i < 60; i = i + 1)
            frame[i] = 8'h00;
        frame_length = 60;
    end
endtask

// Queues the frame with preamble, SFD, FCS and a 12-byte gap.
task transmit_frame;
    integer      i;
    reg   [31:0] crc;
    begin
        for (i = 0; i < 7; i = i + 1) begin
            phy_queue[phy_write] = {1'b1, 8'h55};
            phy_write = phy_write + 1;
        end
        phy_queue[phy_write] = {1'b1, 8'hD5};
        phy_write = phy_write + 1;
        crc = 32'hFFFFFFFF;
        for (i = 0; i < frame_length; i = i + 1) begin
            crc = crc_byte(crc, frame[i]);
            phy_queue[phy_write] = {1'b1, frame[i]};
            phy_write = phy_write + 1;
        end
        crc = ~crc ^ (spoil_fcs ? 32'h00000010 : 32'h0);
        for (i = 0; i < 4; i = i + 1) begin
            phy_queue[phy_write] = {1'b1, crc[8*i +: 8]};
            phy_write = phy_write + 1;
        end
        for (i = 0; i < 12; i = i + 1) begin
            phy_queue[phy_write] = 9'h000;
            phy_write = phy_write + 1;
        end
    end
endtask

task save_frame;
    integer i;
    begin
        for (i = 0; i < frame_length; i = i + 1)
            saved[i] = frame[i];
        saved_length = frame_length;
    end
endtask

task send_saved;
    integer i;
    begin
        for (i = 0; i < saved_length; i = i + 1)
            frame[i] = saved[i];
        frame_length = saved_length;
        transmit_frame;
    end
endtask

// REGISTER AND BULK REQUESTS
reg [31:0] write_words [0:255];

task build_register;
    input [31:0]  number;
    input [7:0]   op;
    input [15:0]  address;
    input [31:0]  argument;
    input integer words;
    integer       i;
    begin
        pay32(0, number);
        pay32(4, {op, 8'd0, address});
        pay32(8, argument);
        payload_length = 12;
        if (op == OP_WRITE)
            for (i = 0; i < words; i = i + 1) begin
                pay32(12 + 4*i, write_words[i]);
                payload_length = payload_length + 4;
            end
        build_udp(REG_PORT);
    end
endtask

reg [15:0] bulk_words [0:511];

task build_bulk;
    input [31:0]  transfer;
    input [7:0]   op;
    input [31:0]  byte_address;
    input integer bytes;
    integer       i;
    begin
        pay32(0, transfer);
        pay32(4, {op, 8'd0, bytes[15:0]});
        pay32(8, byte_address);
        payload_length = 12;
        if (op == BULK_WRITE)
            for (i = 0; i < bytes / 2; i = i + 1) begin
                payload[12 + 2*i]     = bulk_words[i][7:0];
                payload[12 + 2*i + 1] = bulk_words[i][15:8];
                payload_length = payload_length + 2;
            end
        build_udp(BULK_PORT);
    end
endtask
