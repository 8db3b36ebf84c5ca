// Byte step of the reflected Ethernet CRC-32.
module eth_crc32 (
    input  wire [31:0] crc_in,
    input  wire [7:0]  data,
    output wire [31:0] crc_out
);

    function [31:0] step;
        input [31:0] crc;
        input [7:0]  byte_in;
        integer      bit_index;
        reg   [31:0] value;
        begin
            value = crc ^ {24'd0, byte_in};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
            step = value;
        end
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
