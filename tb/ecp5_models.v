// Behavioural ECP5 primitives for the top-level testbench.
`timescale 1ps/1fs

// PLL
// Outputs are built from the measured reference period, so their frequency
// follows the oscillator the harness drives. Lock comes after LOCK_EDGES
// steady reference edges, far sooner than the silicon, to keep runs short.
module EHXPLLL #(
    parameter integer CLKI_DIV         = 1,
    parameter integer CLKFB_DIV        = 1,
    parameter integer CLKOP_DIV        = 8,
    parameter integer CLKOS_DIV        = 8,
    parameter integer CLKOS2_DIV       = 8,
    parameter integer CLKOS3_DIV       = 8,
    parameter         CLKOP_ENABLE     = "ENABLED",
    parameter         CLKOS_ENABLE     = "DISABLED",
    parameter         CLKOS2_ENABLE    = "DISABLED",
    parameter         CLKOS3_ENABLE    = "DISABLED",
    parameter integer CLKOP_CPHASE     = 0,
    parameter integer CLKOS_CPHASE     = 0,
    parameter integer CLKOS2_CPHASE    = 0,
    parameter integer CLKOS3_CPHASE    = 0,
    parameter integer CLKOP_FPHASE     = 0,
    parameter integer CLKOS_FPHASE     = 0,
    parameter integer CLKOS2_FPHASE    = 0,
    parameter integer CLKOS3_FPHASE    = 0,
    parameter         FEEDBK_PATH      = "CLKOP",
    parameter         CLKOP_TRIM_POL   = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter         CLKOS_TRIM_POL   = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter         OUTDIVIDER_MUXA  = "DIVA",
    parameter         OUTDIVIDER_MUXB  = "DIVB",
    parameter         OUTDIVIDER_MUXC  = "DIVC",
    parameter         OUTDIVIDER_MUXD  = "DIVD",
    parameter integer PLL_LOCK_MODE    = 0,
    parameter integer PLL_LOCK_DELAY   = 200,
    parameter         STDBY_ENABLE     = "DISABLED",
    parameter         REFIN_RESET      = "DISABLED",
    parameter         SYNC_ENABLE      = "DISABLED",
    parameter         INT_LOCK_STICKY  = "ENABLED",
    parameter         DPHASE_SOURCE    = "DISABLED",
    parameter         PLLRST_ENA       = "DISABLED",
    parameter         INTFB_WAKE       = "DISABLED",
    parameter integer LOCK_EDGES       = 16
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output reg  INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // FEEDBACK RATIO
    localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
                                      (FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
                                      (FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // REFERENCE MEASUREMENT
    real    last_edge;
    real    ref_period;
    real    vco_period;
    real    lock_base;
    integer steady_edges;
    reg     running;

    initial begin
        CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
        LOCK = 1'b0; INTLOCK = 1'b0;
        running = 1'b0;
        last_edge = -1.0;
        ref_period = 0.0;
        vco_period = 0.0;
        lock_base = 0.0;
        steady_edges = 0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            running = 1'b0;
            steady_edges = 0;
            LOCK <= 1'b0;
            INTLOCK <= 1'b0;
        end else begin
            if (last_edge >= 0.0) begin
                if (ref_period > 0.0 && ($realtime - last_edge) > 0.99 * ref_period
                        && ($realtime - last_edge) < 1.01 * ref_period)
                    steady_edges = steady_edges + 1;
                else
                    steady_edges = 0;
                ref_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (!running && steady_edges >= LOCK_EDGES) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                lock_base = $realtime + ref_period;
                running = 1'b1;
                LOCK <= 1'b1;
                INTLOCK <= 1'b1;
            end
        end
    end

    // A reference that stops for three periods drops the lock and the outputs.
    always begin
        #(1000.0);
        if (running && ($realtime - last_edge) > 3.0 * ref_period) begin
            running = 1'b0;
            steady_edges = 0;
            LOCK <= 1'b0;
            INTLOCK <= 1'b0;
        end
    end

    // OUTPUTS
    // An output is at 0 degrees with CPHASE = DIV - 1. Each further CPHASE
    // step is one VCO cycle and each FPHASE step an eighth of one.
    function real output_delay(input integer div, input integer cphase, input integer fphase);
        output_delay = ((cphase - (div - 1)) + fphase / 8.0) * vco_period;
    endfunction

    real op_next, os_next, os2_next, os3_next;

    always begin
        wait (running);
        op_next = lock_base + output_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
        while (op_next < $realtime) op_next = op_next + CLKOP_DIV * vco_period;
        while (running) begin
            #(op_next - $realtime) CLKOP = (CLKOP_ENABLE == "ENABLED") && ENCLKOP;
            #(op_next + CLKOP_DIV * vco_period / 2.0 - $realtime) CLKOP = 1'b0;
            op_next = op_next + CLKOP_DIV * vco_period;
        end
    end

    always begin
        wait (running);
        os_next = lock_base + output_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
        while (os_next < $realtime) os_next = os_next + CLKOS_DIV * vco_period;
        while (running) begin
            #(os_next - $realtime) CLKOS = (CLKOS_ENABLE == "ENABLED") && ENCLKOS;
            #(os_next + CLKOS_DIV * vco_period / 2.0 - $realtime) CLKOS = 1'b0;
            os_next = os_next + CLKOS_DIV * vco_period;
        end
    end

    always begin
        wait (running);
        os2_next = lock_base + output_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
        while (os2_next < $realtime) os2_next = os2_next + CLKOS2_DIV * vco_period;
        while (running) begin
            #(os2_next - $realtime) CLKOS2 = (CLKOS2_ENABLE == "ENABLED") && ENCLKOS2;
            #(os2_next + CLKOS2_DIV * vco_period / 2.0 - $realtime) CLKOS2 = 1'b0;
            os2_next = os2_next + CLKOS2_DIV * vco_period;
        end
    end

    always begin
        wait (running);
        os3_next = lock_base + output_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
        while (os3_next < $realtime) os3_next = os3_next + CLKOS3_DIV * vco_period;
        while (running) begin
            #(os3_next - $realtime) CLKOS3 = (CLKOS3_ENABLE == "ENABLED") && ENCLKOS3;
            #(os3_next + CLKOS3_DIV * vco_period / 2.0 - $realtime) CLKOS3 = 1'b0;
            os3_next = os3_next + CLKOS3_DIV * vco_period;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                    PLLWAKESYNC};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

// EDGE CLOCK AND DIVIDER
// STOP gates the edge clock while it is low, so no runt pulse leaves it.
module ECLKBRIDGECS (
    input  wire CLK0,
    input  wire CLK1,
    input  wire SEL,
    output wire ECSOUT
);
    assign ECSOUT = SEL ? CLK1 : CLK0;
endmodule

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);
    reg enable = 1'b1;
    always @(negedge ECLKI) enable <= !STOP;
    assign ECLKO = ECLKI & enable;
endmodule

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);
    localparam integer HALF_EDGES = (DIV == "2.0") ? 1 : (DIV == "3.5") ? 0 : 2;

    // Only the 2.0 and 4.0 ratios are modelled. ALIGNWD holds the divider for
    // one input cycle, which slips the output by one bit time of the edge clock.
    integer count = 0;
    reg     hold = 1'b0;
    initial CDIVX = 1'b0;
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            count = 0;
            hold <= 1'b0;
        end else if (ALIGNWD && !hold) begin
            hold <= 1'b1;
        end else begin
            hold <= ALIGNWD;
            count = count + 1;
            if (count >= HALF_EDGES) begin
                count = 0;
                CDIVX <= ~CDIVX;
            end
        end
    end

    initial if (HALF_EDGES == 0) $fatal(1, "CLKDIVF: DIV %s is not modelled", DIV);
endmodule

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    reg enable = 1'b1;
    always @(negedge CLKI) enable <= CE;
    assign CLKO = CLKI & enable;
endmodule

// DDR OUTPUTS
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);
    reg rise_q = 1'b0;
    reg fall_q = 1'b0;
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_q <= 1'b0;
            fall_q <= 1'b0;
        end else begin
            rise_q <= D0;
            fall_q <= D1;
        end
    assign Q = SCLK ? rise_q : fall_q;
endmodule

// Bits leave D0 first, one on each edge-clock edge. A word taken at one SCLK
// rise is sent from the next one. The first edge-clock rise of an SCLK cycle
// is recognised by SCLK still being low, because CLKDIVF updates it later in
// the same time step.
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    output reg  Q
);
    reg [3:0] taken = 4'd0;
    reg [3:0] word = 4'd0;
    reg [1:0] slot = 2'd0;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) taken <= 4'd0;
        else taken <= {D3, D2, D1, D0};

    always @(posedge ECLK or negedge ECLK) begin
        if (ECLK && !SCLK) begin
            word = RST ? 4'd0 : taken;
            slot = 2'd0;
        end
        Q <= word[slot];
        slot = slot + 2'd1;
    end
endmodule

// DDR INPUTS
module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rise_d = 1'b0;
    reg fall_d = 1'b0;
    initial begin Q0 = 1'b0; Q1 = 1'b0; end
    always @(negedge SCLK) fall_d <= D;
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_d <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_d <= D;
            Q0 <= rise_d;
            Q1 <= fall_d;
        end
endmodule

// Q0 is the earliest of the four bits of an SCLK cycle.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);
    reg [3:0] shift = 4'd0;
    reg [3:0] word = 4'd0;
    initial begin Q0 = 1'b0; Q1 = 1'b0; Q2 = 1'b0; Q3 = 1'b0; end

    always @(posedge ECLK or negedge ECLK) begin
        if (ECLK && !SCLK) word = shift;
        shift = {D, shift[3:1]};
    end

    always @(posedge SCLK or posedge RST)
        if (RST) {Q3, Q2, Q1, Q0} <= 4'd0;
        else {Q3, Q2, Q1, Q0} <= word;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ALIGNWD;
    /* verilator lint_on UNUSEDSIGNAL */
endmodule

// PADS AND DELAYS
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);
    assign Z = A;
endmodule

// I/O REGISTERS
module OFS1P3DX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (
    input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK or posedge CD)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module IFS1P3BX #(parameter GSR = "ENABLED") (
    input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK or posedge PD)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

module OFS1P3IX #(parameter GSR = "ENABLED") (
    input wire CD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b0;
    always @(posedge SCLK)
        if (CD) Q <= 1'b0;
        else if (SP) Q <= D;
endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (
    input wire PD, input wire D, input wire SP, input wire SCLK, output reg Q);
    initial Q = 1'b1;
    always @(posedge SCLK)
        if (PD) Q <= 1'b1;
        else if (SP) Q <= D;
endmodule

// BLOCK RAM
// Port A writes and port B reads, in the 9 and 18-bit modes that the design
// uses. With OUTREG the read data leave the output register one clock after
// the array read.
module DP16KD #(
    parameter DATA_WIDTH_A = 18, parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG", parameter REGMODE_B = "NOREG",
    parameter WRITEMODE_A = "NORMAL", parameter WRITEMODE_B = "NORMAL",
    parameter CSDECODE_A = "0b000", parameter CSDECODE_B = "0b000",
    parameter RESETMODE = "SYNC", parameter GSR = "ENABLED"
) (
    input wire CLKA,
    input wire CEA,
    input wire OCEA,
    input wire WEA,
    input wire RSTA,
    input wire CSA0,
    input wire CSA1,
    input wire CSA2,
    input wire ADA13,
    input wire ADA12,
    input wire ADA11,
    input wire ADA10,
    input wire ADA9,
    input wire ADA8,
    input wire ADA7,
    input wire ADA6,
    input wire ADA5,
    input wire ADA4,
    input wire ADA3,
    input wire ADA2,
    input wire ADA1,
    input wire ADA0,
    input wire DIA17,
    input wire DIA16,
    input wire DIA15,
    input wire DIA14,
    input wire DIA13,
    input wire DIA12,
    input wire DIA11,
    input wire DIA10,
    input wire DIA9,
    input wire DIA8,
    input wire DIA7,
    input wire DIA6,
    input wire DIA5,
    input wire DIA4,
    input wire DIA3,
    input wire DIA2,
    input wire DIA1,
    input wire DIA0,
    output wire DOA17,
    output wire DOA16,
    output wire DOA15,
    output wire DOA14,
    output wire DOA13,
    output wire DOA12,
    output wire DOA11,
    output wire DOA10,
    output wire DOA9,
    output wire DOA8,
    output wire DOA7,
    output wire DOA6,
    output wire DOA5,
    output wire DOA4,
    output wire DOA3,
    output wire DOA2,
    output wire DOA1,
    output wire DOA0,
    input wire CLKB,
    input wire CEB,
    input wire OCEB,
    input wire WEB,
    input wire RSTB,
    input wire CSB0,
    input wire CSB1,
    input wire CSB2,
    input wire ADB13,
    input wire ADB12,
    input wire ADB11,
    input wire ADB10,
    input wire ADB9,
    input wire ADB8,
    input wire ADB7,
    input wire ADB6,
    input wire ADB5,
    input wire ADB4,
    input wire ADB3,
    input wire ADB2,
    input wire ADB1,
    input wire ADB0,
    input wire DIB17,
    input wire DIB16,
    input wire DIB15,
    input wire DIB14,
    input wire DIB13,
    input wire DIB12,
    input wire DIB11,
    input wire DIB10,
    input wire DIB9,
    input wire DIB8,
    input wire DIB7,
    input wire DIB6,
    input wire DIB5,
    input wire DIB4,
    input wire DIB3,
    input wire DIB2,
    input wire DIB1,
    input wire DIB0,
    output wire DOB17,
    output wire DOB16,
    output wire DOB15,
    output wire DOB14,
    output wire DOB13,
    output wire DOB12,
    output wire DOB11,
    output wire DOB10,
    output wire DOB9,
    output wire DOB8,
    output wire DOB7,
    output wire DOB6,
    output wire DOB5,
    output wire DOB4,
    output wire DOB3,
    output wire DOB2,
    output wire DOB1,
    output wire DOB0
);

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    reg  [17:0] memory [0:1023];
    reg  [8:0]  memory9 [0:2047];
    reg  [17:0] array_out;
    reg  [17:0] out_reg;
    wire [17:0] data_b = (REGMODE_B == "OUTREG") ? out_reg : array_out;

    always @(posedge CLKA)
        if (CEA && WEA) begin
            if (DATA_WIDTH_A == 18)
                memory[address_a[13:4]] <= data_a;
            else
                memory9[address_a[13:3]] <= data_a[8:0];
        end

    always @(posedge CLKB) begin
        if (CEB)
            array_out <= (DATA_WIDTH_B == 18) ? memory[address_b[13:4]] : {9'd0, memory9[address_b[13:3]]};
        if (OCEB)
            out_reg <= array_out;
    end

    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_b;
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = 18'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, OCEA, RSTA, RSTB, WEB, CLKA, CSA0, CSA1, CSA2, CSB0, CSB1, CSB2, {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0}, address_a[2:0]};
    /* verilator lint_on UNUSEDSIGNAL */
endmodule
