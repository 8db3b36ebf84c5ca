// Block RAM with one write and one registered read port, two cycles from read address to data.
module eth_ebr #(
    parameter WIDTH = 16                 // up to 9 bits in 2,048 words, up to 18 in 1,024
) (
    input  wire             clk,
    input  wire             write_enable,
    input  wire [10:0]      write_addr,
    input  wire [WIDTH-1:0] write_data,
    input  wire [10:0]      read_addr,
    output wire [WIDTH-1:0] read_data
);

    localparam DATA_WIDTH = (WIDTH > 9) ? 18 : 9;

    // ADDRESS MAPPING
    // In the 18-bit mode the word address sits on AD[13:4] and AD[1:0] are the
    // byte write enables, in the 9-bit mode it sits on AD[13:3].
    wire [13:0] address_a = (DATA_WIDTH == 18) ? {write_addr[9:0], 4'b0011} : {write_addr, 3'b000};
    wire [13:0] address_b = (DATA_WIDTH == 18) ? {read_addr[9:0], 4'b0000}  : {read_addr, 3'b000};
    wire [17:0] data_a    = {{(18-WIDTH){1'b0}}, write_data};
    wire [17:0] data_b;

    assign read_data = data_b[WIDTH-1:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, data_b};
    /* verilator lint_on UNUSEDSIGNAL */

    // The output register is used because the unregistered EBR output takes
    // about 5 ns from the clock, most of a 125 MHz cycle.
    DP16KD #(
        .DATA_WIDTH_A(DATA_WIDTH), .DATA_WIDTH_B(DATA_WIDTH),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .RESETMODE("SYNC"), .GSR("DISABLED")
    ) ram (
        .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
        .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
        .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
        .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
        .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]),
        .DIA1(data_a[1]), .DIA0(data_a[0]),
        /* verilator lint_off PINCONNECTEMPTY */
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        /* verilator lint_on PINCONNECTEMPTY */
        .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_b[17]), .DOB16(data_b[16]), .DOB15(data_b[15]), .DOB14(data_b[14]),
        .DOB13(data_b[13]), .DOB12(data_b[12]), .DOB11(data_b[11]), .DOB10(data_b[10]),
        .DOB9(data_b[9]), .DOB8(data_b[8]), .DOB7(data_b[7]), .DOB6(data_b[6]),
        .DOB5(data_b[5]), .DOB4(data_b[4]), .DOB3(data_b[3]), .DOB2(data_b[2]),
        .DOB1(data_b[1]), .DOB0(data_b[0])
    );

endmodule
