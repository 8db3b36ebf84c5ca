// Gigabit Ethernet host link with its RGMII pads.
module eth_unit #(
    parameter [47:0] MAC_ADDRESS      = 48'h024D52540001,
    parameter [31:0] IP_ADDRESS       = 32'hC0A80A02,
    parameter [15:0] REG_PORT         = 16'd50000,
    parameter [15:0] BULK_PORT        = 16'd50001,
    parameter [4:0]  PHY_ADDRESS      = 5'd1,
    parameter        PHY_RESET_CYCLES = 1250000,
    parameter        PHY_START_CYCLES = 6250000,
    parameter        POLL_CYCLES      = 125000,
    parameter        REPLY_TIMEOUT    = 262143
) (
    // CLOCKS AND RESETS
    input  wire        clk_eth_rx,        // eth_rxc
    input  wire        rst_eth_rx,
    input  wire        clk_eth_tx,
    input  wire        clk_eth_tx90,
    input  wire        rst_eth_tx,
    input  wire        rst_phy,

    // RGMII AND MANAGEMENT PINS
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    output wire        eth_mdc,
    inout  wire        eth_mdio,
    output wire        eth_rst_n,

    // SOLVER DOMAIN
    input  wire        clk_solver,
    input  wire        rst_solver,
    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_ack,
    output wire        host_activity,
    output wire        phy_link_up,

    // SDRAM DOMAIN
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    output wire        sdram_reg_req,
    output wire        sdram_reg_write,
    output wire [15:0] sdram_reg_addr,
    output wire [31:0] sdram_reg_wdata,
    input  wire [31:0] sdram_reg_rdata,
    input  wire        sdram_reg_ack,
    input  wire        bulk_ready,
    output wire        bulk_req,
    output wire        bulk_write,
    output wire [23:0] bulk_addr,
    output wire [9:0]  bulk_len,
    input  wire        bulk_ack,
    input  wire        bulk_refuse,
    output wire [15:0] bulk_wr_data,
    input  wire        bulk_wr_take,
    input  wire        bulk_rd_valid,
    input  wire [15:0] bulk_rd_data,
    input  wire        bulk_done,

    output wire [15:0] rx_bad_frames,
    output wire [15:0] rx_dropped_frames
);

    // PAD RESETS
    // The core takes its own copies per block, so only the pad registers
    // are reset from these.
    wire rst_pads_rx;
    wire rst_pads_tx;

    reset_local pads_rx_reset (.clk(clk_eth_rx), .rst_in(rst_eth_rx), .rst_out(rst_pads_rx));
    reset_local pads_tx_reset (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_pads_tx));

    // PADS
    wire [7:0] rx_data, tx_data;
    wire       rx_valid, rx_error, tx_valid;
    wire       mdio_out, mdio_oe;

    eth_rgmii pads (
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_pads_rx), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
        .clk_eth_tx(clk_eth_tx), .clk_eth_tx90(clk_eth_tx90), .rst_eth_tx(rst_pads_tx),
        .tx_data(tx_data), .tx_valid(tx_valid),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd));

    assign eth_mdio = mdio_oe ? mdio_out : 1'bz;

    // CORE
    eth_host_link #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .REG_PORT(REG_PORT),
                    .BULK_PORT(BULK_PORT), .PHY_ADDRESS(PHY_ADDRESS),
                    .PHY_RESET_CYCLES(PHY_RESET_CYCLES), .PHY_START_CYCLES(PHY_START_CYCLES),
                    .POLL_CYCLES(POLL_CYCLES), .REPLY_TIMEOUT(REPLY_TIMEOUT)) core (
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
        .clk_eth_tx(clk_eth_tx), .rst_eth_tx(rst_eth_tx), .rst_phy(rst_phy),
        .tx_data(tx_data), .tx_valid(tx_valid),
        .eth_rst_n(eth_rst_n), .eth_mdc(eth_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
        .mdio_in(eth_mdio),
        .clk_solver(clk_solver), .rst_solver(rst_solver),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack), .host_activity(host_activity), .phy_link_up(phy_link_up),
        .clk_sdram(clk_sdram), .rst_sdram(rst_sdram),
        .sdram_reg_req(sdram_reg_req), .sdram_reg_write(sdram_reg_write), .sdram_reg_addr(sdram_reg_addr),
        .sdram_reg_wdata(sdram_reg_wdata), .sdram_reg_rdata(sdram_reg_rdata), .sdram_reg_ack(sdram_reg_ack),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done),
        .rx_bad_frames(rx_bad_frames), .rx_dropped_frames(rx_dropped_frames));

endmodule
