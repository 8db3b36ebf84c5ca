// Behavioural ECP5 block RAM for the post-synthesis netlist, in the modes that synthesis uses.
`timescale 1ps/1fs

module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0
) (
    input  wire CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
                DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
                DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // MODE CHECK
    // A mode outside this list would be simulated wrongly, so the run stops.
    localparam WIDE = DATA_WIDTH_A == 36;

    initial
        if (!((DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)
                || ((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && (DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18)))
                || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
                || (WIDE && REGMODE_A != "NOREG"))
            $fatal(1, "DP16KD: %m uses a mode that this model does not cover");

    // CONTENTS
    // The array is kept as 1,024 words of 18 bits, as INITVAL lays it out.
    // A 9-bit word is one half of it, and a 36-bit word is two, low half first.
    localparam [64*320-1:0] INIT = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
        INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
        INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
        INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
        INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
        INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    reg [17:0] memory [0:1023];
    integer    word;

    initial
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INIT[(word / 16) * 320 + (word % 16) * 20 +: 18];

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

    // PORT WORDS
    function [35:0] read_word(input integer width, input [13:0] address);
        begin
            if (width == 36)
                read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
            else if (width == 18)
                read_word = {18'd0, memory[address[13:4]]};
            else
                read_word = {27'd0, address[3] ? memory[address[13:4]][17:9] : memory[address[13:4]][8:0]};
        end
    endfunction

    // In the 18-bit mode AD[1:0] enable the two bytes, in the 36-bit mode
    // AD[3:0] enable the four, and the 9-bit mode writes the whole word.
    task write_word(input integer width, input [13:0] address, input [35:0] data);
        begin
            if (width == 36) begin
                if (address[0]) memory[{address[13:5], 1'b0}][8:0]  <= data[8:0];
                if (address[1]) memory[{address[13:5], 1'b0}][17:9] <= data[17:9];
                if (address[2]) memory[{address[13:5], 1'b1}][8:0]  <= data[26:18];
                if (address[3]) memory[{address[13:5], 1'b1}][17:9] <= data[35:27];
            end else if (width == 18) begin
                if (address[0]) memory[address[13:4]][8:0]  <= data[8:0];
                if (address[1]) memory[address[13:4]][17:9] <= data[17:9];
            end else if (address[3])
                memory[address[13:4]][17:9] <= data[8:0];
            else
                memory[address[13:4]][8:0] <= data[8:0];
        end
    endtask

    // PORT A
    reg [17:0] latch_a = 18'd0;
    reg [17:0] register_a = 18'd0;
    wire       write_a = CEA && select_a && (WIDE || WEA);

    always @(posedge CLKA) begin
        if (write_a)
            write_word(DATA_WIDTH_A, address_a, WIDE ? {data_b, data_a} : {18'd0, data_a});
        if (RSTA)
            latch_a <= 18'd0;
        else if (CEA && select_a && !WIDE) begin
            if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            else if (WRITEMODE_A == "WRITETHROUGH")
                latch_a <= data_a;
        end
        if (RSTA)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= latch_a;
    end

    // PORT B
    reg [35:0] latch_b = 36'd0;
    reg [35:0] register_b = 36'd0;
    wire       write_b = CEB && select_b && WEB && !WIDE;

    always @(posedge CLKB) begin
        if (write_b)
            write_word(DATA_WIDTH_B, address_b, {18'd0, data_b});
        if (RSTB)
            latch_b <= 36'd0;
        else if (CEB && select_b) begin
            if (!write_b || WRITEMODE_B == "READBEFOREWRITE")
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            else if (WRITEMODE_B == "WRITETHROUGH")
                latch_b <= {18'd0, data_b};
        end
        if (RSTB)
            register_b <= 36'd0;
        else if (OCEB)
            register_b <= latch_b;
    end

    // OUTPUTS
    // In the 36-bit mode port B reads the whole word, low half on DOA.
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
    wire [17:0] out_a = WIDE ? out_b[17:0] : REGMODE_A == "OUTREG" ? register_a : latch_a;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

endmodule
