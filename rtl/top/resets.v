// Per-domain resets from power-up, PLL lock and register request bits.
module resets (
    input  wire clk_solver,
    input  wire clk_sdram,
    input  wire sclk_tx,
    input  wire clk_eth_tx,
    input  wire clk_eth_rx,
    input  wire pll_sys_lock,
    input  wire pll_eth_lock,
    input  wire solver_reset_request,   // request bits must come straight from flip-flops
    input  wire sdram_reset_request,
    input  wire sclk_tx_reset_request,
    input  wire eth_tx_reset_request,
    input  wire eth_rx_reset_request,
    output wire rst_solver,
    output wire rst_sdram,
    output wire rst_sclk_tx,
    output wire rst_eth_tx,
    output wire rst_eth_rx
);

    // RESET SOURCES
    // Power-up reset is the initial state of every synchronizer. Each source
    // asserts its domain at once, without a running clock.
    wire sys_down = ~pll_sys_lock;
    wire eth_down = ~pll_eth_lock;

    // SYNCHRONIZERS
    reset_sync solver_reset (
        .clk(clk_solver), .rst_in(sys_down | solver_reset_request), .rst_out(rst_solver));

    reset_sync sdram_reset (
        .clk(clk_sdram), .rst_in(sys_down | sdram_reset_request), .rst_out(rst_sdram));

    reset_sync sclk_tx_reset (
        .clk(sclk_tx), .rst_in(sys_down | sclk_tx_reset_request), .rst_out(rst_sclk_tx));

    reset_sync eth_tx_reset (
        .clk(clk_eth_tx), .rst_in(eth_down | eth_tx_reset_request), .rst_out(rst_eth_tx));

    // The receive clock comes from the PHY and can stop, which holds this
    // domain in reset until it runs again.
    reset_sync eth_rx_reset (
        .clk(clk_eth_rx), .rst_in(eth_down | eth_rx_reset_request), .rst_out(rst_eth_rx));

endmodule
