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
