// Clock generation from the 25 MHz oscillator.
module clocks #(
    parameter SDRAM_CLK_PHASE = 180     // degrees, rounded to 7.5 degree steps
) (
    input  wire clk25,
    output wire clk_solver,
    output wire clk_sdram,
    output wire clk_sdram_phase,
    output wire eclk_tx,
    output wire sclk_tx,
    output wire clk_eth_tx,
    output wire clk_eth_tx90,
    output wire pll_sys_lock,
    output wire pll_eth_lock
);

    // PLL_SYS
    // VCO 600 MHz. A phase offset of one VCO cycle adds 360/DIV degrees to an
    // output, and the fine phase adds an eighth of that.
    localparam SDRAM_PHASE_STEPS = (SDRAM_CLK_PHASE * 2 + 7) / 15;
    localparam SDRAM_PHASE_DIV   = 6;

    wire       clkop_sys;
    wire [2:0] sys_spare;

    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (8),
        .FEEDBK_PATH   ("INT_OP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (3),
        .CLKOP_CPHASE  (2),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (8),
        .CLKOS_CPHASE  (7),
        .CLKOS_FPHASE  (0),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS2_DIV    (6),
        .CLKOS2_CPHASE (5),
        .CLKOS2_FPHASE (0),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOS3_DIV    (SDRAM_PHASE_DIV),
        .CLKOS3_CPHASE (SDRAM_PHASE_DIV - 1 + SDRAM_PHASE_STEPS / 8),
        .CLKOS3_FPHASE (SDRAM_PHASE_STEPS % 8)
    ) pll_sys (
        .CLKI         (clk25),
        .CLKFB        (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b1),
        .ENCLKOS3     (1'b1),
        .CLKOP        (clkop_sys),
        .CLKOS        (clk_solver),
        .CLKOS2       (clk_sdram),
        .CLKOS3       (clk_sdram_phase),
        .LOCK         (pll_sys_lock),
        .INTLOCK      (sys_spare[0]),
        .REFCLK       (sys_spare[1]),
        .CLKINTFB     (sys_spare[2])
    );

    // OUTPUT LINK EDGE CLOCK
    // CLKOP is the only 200 MHz output with a direct path to the left edge
    // clock, so it feeds nothing else.
    ECLKSYNCB eclk_tx_sync (
        .ECLKI (clkop_sys),
        .STOP  (1'b0),
        .ECLKO (eclk_tx)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) sclk_tx_divide (
        .CLKI    (eclk_tx),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (sclk_tx)
    );

    // PLL_ETH
    // The oscillator pin has a dedicated path only to PLL_SYS, so this PLL
    // takes it from a primary clock buffer. VCO 500 MHz, so one VCO cycle of
    // phase is 90 degrees at 125 MHz.
    wire       clk25_primary;
    wire [4:0] eth_spare;

    DCCA clk25_buffer (
        .CLKI (clk25),
        .CE   (1'b1),
        .CLKO (clk25_primary)
    );

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (5),
        .FEEDBK_PATH   ("INT_OP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (4),
        .CLKOP_CPHASE  (3),
        .CLKOP_FPHASE  (0),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS_DIV     (4),
        .CLKOS_CPHASE  (4),
        .CLKOS_FPHASE  (0)
    ) pll_eth (
        .CLKI         (clk25_primary),
        .CLKFB        (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_eth_tx),
        .CLKOS        (clk_eth_tx90),
        .LOCK         (pll_eth_lock),
        .CLKOS2       (eth_spare[0]),
        .CLKOS3       (eth_spare[1]),
        .INTLOCK      (eth_spare[2]),
        .REFCLK       (eth_spare[3]),
        .CLKINTFB     (eth_spare[4])
    );

    /* verilator lint_off UNUSED */
    wire unused = &{1'b0, sys_spare, eth_spare};
    /* verilator lint_on UNUSED */

endmodule
