// Behavioural model of the ECP5 DP16KD block RAM in the modes the Ethernet unit uses.

module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
    input  DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
    input  DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
    output DOA3, DOA2, DOA1, DOA0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
    output DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A    = "NOREG";
    parameter REGMODE_B    = "NOREG";
    parameter RESETMODE    = "SYNC";
    parameter CSDECODE_A   = "0b000";
    parameter CSDECODE_B   = "0b000";
    parameter WRITEMODE_A  = "NORMAL";
    parameter WRITEMODE_B  = "NORMAL";
    parameter GSR          = "ENABLED";

    // Only port A writes and only port B reads, both at one width.
    reg  [17:0] memory [0:2047];
    reg  [17:0] latch_b;
    reg  [17:0] out_b;
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                       DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [10:0] word_a = (DATA_WIDTH_A == 18) ? {1'b0, ada[13:4]} : ada[13:3];
    wire [10:0] word_b = (DATA_WIDTH_B == 18) ? {1'b0, adb[13:4]} : adb[13:3];
    wire [17:0] dob    = (REGMODE_B == "OUTREG") ? out_b : latch_b;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 18 && DATA_WIDTH_A != 9)) begin
            $display("FAIL DP16KD model: unsupported width");
            $finish;
        end
    end

    always @(posedge CLKA)
        if (CEA && WEA && (DATA_WIDTH_A == 9 || ada[1:0] == 2'b11))
            memory[word_a] <= dia;

    always @(posedge CLKB) begin
        if (CEB)
            latch_b <= memory[word_b];
        if (OCEB)
            out_b <= latch_b;
    end

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
            DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
            DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'd0;
endmodule
