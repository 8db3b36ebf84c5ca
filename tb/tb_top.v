// Testbench shell around the top level with the pads split for the harness.
`timescale 1ps/1fs

module tb_top (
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
    input  wire        eth_mdio_drive,
    input  wire        eth_mdio_drive_enable,
    output wire        eth_mdio_seen,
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
    input  wire [15:0] sdram_dq_drive,
    input  wire        sdram_dq_drive_enable,
    output wire [15:0] sdram_dq_seen,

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

    // PADS
    wire [15:0] sdram_dq;
    wire        eth_mdio;

    assign sdram_dq      = sdram_dq_drive_enable ? sdram_dq_drive : 16'bz;
    assign sdram_dq_seen = sdram_dq;
    assign eth_mdio      = eth_mdio_drive_enable ? eth_mdio_drive : 1'bz;
    assign eth_mdio_seen = eth_mdio;

    // DESIGN
    mirabilite_top dut (
        .clk25       (clk25),
        .pps         (pps),
        .eth_txc     (eth_txc),
        .eth_tx_ctl  (eth_tx_ctl),
        .eth_txd     (eth_txd),
        .eth_rxc     (eth_rxc),
        .eth_rx_ctl  (eth_rx_ctl),
        .eth_rxd     (eth_rxd),
        .eth_mdc     (eth_mdc),
        .eth_mdio    (eth_mdio),
        .eth_rst_n   (eth_rst_n),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq),
        .aout0_clk   (aout0_clk),
        .aout0_d     (aout0_d),
        .aout1_clk   (aout1_clk),
        .aout1_d     (aout1_d),
        .aout0_hb    (aout0_hb),
        .aout1_hb    (aout1_hb),
        .ain_clk     (ain_clk),
        .ain_d       (ain_d),
        .din         (din),
        .dout        (dout)
    );

endmodule
