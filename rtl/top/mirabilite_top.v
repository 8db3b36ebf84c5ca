// Top level of the grid simulator image.
module mirabilite_top (
    // CLOCK AND TIMING
    input  wire        clk25,
    input  wire        pps,

    // RGMII
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    input  wire        eth_rxc,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_mdc,
    inout  wire        eth_mdio,
    output wire        eth_rst_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq,

    // CONVERTER LINKS
    output wire        aout0_clk,
    output wire [1:0]  aout0_d,
    output wire        aout1_clk,
    output wire [1:0]  aout1_d,
    input  wire        aout0_hb,
    input  wire        aout1_hb,
    input  wire        ain_clk,
    input  wire [1:0]  ain_d,

    // ISOLATED LINES
    input  wire [31:0] din,
    output wire [31:0] dout
);

    // CLOCKS
    wire clk_solver;
    wire clk_sdram;
    wire clk_sdram_phase;
    wire eclk_tx;
    wire sclk_tx;
    wire clk_eth_tx;
    wire clk_eth_tx90;
    wire clk_eth_rx = eth_rxc;
    wire pll_sys_lock;
    wire pll_eth_lock;

    clocks clocks (
        .clk25           (clk25),
        .clk_solver      (clk_solver),
        .clk_sdram       (clk_sdram),
        .clk_sdram_phase (clk_sdram_phase),
        .eclk_tx         (eclk_tx),
        .sclk_tx         (sclk_tx),
        .clk_eth_tx      (clk_eth_tx),
        .clk_eth_tx90    (clk_eth_tx90),
        .pll_sys_lock    (pll_sys_lock),
        .pll_eth_lock    (pll_eth_lock)
    );

    // RESETS
    // Request bits are driven by the register blocks once they are present.
    wire solver_reset_request  = 1'b0;
    wire sdram_reset_request   = 1'b0;
    wire sclk_tx_reset_request = 1'b0;
    wire eth_tx_reset_request  = 1'b0;
    wire eth_rx_reset_request  = 1'b0;
    wire rst_solver;
    wire rst_sdram;
    wire rst_sclk_tx;
    wire rst_eth_tx;
    wire rst_eth_rx;

    resets resets (
        .clk_solver            (clk_solver),
        .clk_sdram             (clk_sdram),
        .sclk_tx               (sclk_tx),
        .clk_eth_tx            (clk_eth_tx),
        .clk_eth_rx            (clk_eth_rx),
        .pll_sys_lock          (pll_sys_lock),
        .pll_eth_lock          (pll_eth_lock),
        .solver_reset_request  (solver_reset_request),
        .sdram_reset_request   (sdram_reset_request),
        .sclk_tx_reset_request (sclk_tx_reset_request),
        .eth_tx_reset_request  (eth_tx_reset_request),
        .eth_rx_reset_request  (eth_rx_reset_request),
        .rst_solver            (rst_solver),
        .rst_sdram             (rst_sdram),
        .rst_sclk_tx           (rst_sclk_tx),
        .rst_eth_tx            (rst_eth_tx),
        .rst_eth_rx            (rst_eth_rx)
    );

    // SDRAM CLOCK PIN
    ODDRX1F sdram_clk_forward (
        .SCLK (clk_sdram_phase),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    // UNITS
    // Each stand-in below holds its pins in the safe state until the unit
    // that owns them takes its place.

    // Output links: the forwarded clock runs and every data bit is 0, so no
    // frame is sent and each output card ramps its own outputs to zero.
    wire [5:0] aout_pins;
    wire [3:0] aout_clock_pattern [0:5];

    assign aout_clock_pattern[0] = 4'b0000;
    assign aout_clock_pattern[1] = 4'b0101;
    assign aout_clock_pattern[2] = 4'b0000;
    assign aout_clock_pattern[3] = 4'b0000;
    assign aout_clock_pattern[4] = 4'b0101;
    assign aout_clock_pattern[5] = 4'b0000;

    genvar pin;
    generate
        for (pin = 0; pin < 6; pin = pin + 1) begin : aout_serializer
            ODDRX2F serializer (
                .SCLK (sclk_tx),
                .ECLK (eclk_tx),
                .RST  (rst_sclk_tx),
                .D0   (aout_clock_pattern[pin][0]),
                .D1   (aout_clock_pattern[pin][1]),
                .D2   (aout_clock_pattern[pin][2]),
                .D3   (aout_clock_pattern[pin][3]),
                .Q    (aout_pins[pin])
            );
        end
    endgenerate

    assign aout0_d[0] = aout_pins[0];
    assign aout0_clk  = aout_pins[1];
    assign aout0_d[1] = aout_pins[2];
    assign aout1_d[0] = aout_pins[3];
    assign aout1_clk  = aout_pins[4];
    assign aout1_d[1] = aout_pins[5];

    // SDRAM: clock enable low and command inhibit, data bus released.
    assign sdram_cke   = 1'b0;
    assign sdram_cs_n  = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n  = 1'b1;
    assign sdram_ba    = 2'b00;
    assign sdram_a     = 13'd0;
    assign sdram_dqm   = 2'b11;
    assign sdram_dq    = 16'bz;

    // Ethernet: PHY held in reset, management data released. The transmit
    // clock runs so that PLL_ETH and its routes are placed, which the PHY
    // ignores while in reset.
    ODDRX1F eth_txc_forward (
        .SCLK (clk_eth_tx90),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_txc)
    );

    assign eth_rst_n  = 1'b0;
    assign eth_tx_ctl = 1'b0;
    assign eth_txd    = 4'd0;
    assign eth_mdc    = 1'b0;
    assign eth_mdio   = 1'bz;

    // Isolated outputs de-energized.
    assign dout = 32'd0;

    // Inputs and domains not yet used by any unit.
    /* verilator lint_off UNUSED */
    wire unused = &{1'b0, pps, eth_rx_ctl, eth_rxd, eth_mdio, sdram_dq, aout0_hb, aout1_hb,
                    ain_clk, ain_d, din, clk_solver, clk_sdram, clk_eth_tx, rst_solver,
                    rst_sdram, rst_eth_tx, rst_eth_rx};
    /* verilator lint_on UNUSED */

endmodule
