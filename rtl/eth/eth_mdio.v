// PHY reset and MDIO polling of the basic status register for the link bit.
module eth_mdio #(
    parameter [4:0] PHY_ADDRESS      = 5'd1,
    parameter       MDC_HALF_CYCLES  = 32,         // 125 MHz / 64 = 1.95 MHz
    parameter       RESET_CYCLES     = 1250000,    // 10 ms
    parameter       START_CYCLES     = 6250000,    // 50 ms after the reset pin rises
    parameter       POLL_CYCLES      = 125000      // 1 ms
) (
    input  wire clk,
    input  wire rst_phy,             // power-up and PLL_ETH lock only

    output reg  phy_reset_n,
    output reg  mdc,
    output reg  mdio_out,
    output reg  mdio_oe,
    input  wire mdio_in,
    output reg  link_up
);

    // PHY RESET
    // The whole block follows its own reset only, so an Ethernet-domain reset
    // from a register bit neither resets the PHY nor drops the link bit.
    reg  [23:0] reset_count;
    reg         phy_ready;
    reg         reset_end;           // reset_count == RESET_CYCLES
    reg         start_end;           // reset_count == RESET_CYCLES + START_CYCLES

    always @(posedge clk or posedge rst_phy)
        if (rst_phy) begin
            reset_count <= 24'd0;
            phy_reset_n <= 1'b0;
            phy_ready   <= 1'b0;
            reset_end   <= 1'b0;
            start_end   <= 1'b0;
        end else if (!phy_ready) begin
            // The compares look one count ahead and are registered.
            reset_count <= reset_count + 24'd1;
            reset_end   <= reset_count == RESET_CYCLES[23:0] - 24'd1;
            start_end   <= reset_count == RESET_CYCLES[23:0] + START_CYCLES[23:0] - 24'd1;
            if (reset_end)
                phy_reset_n <= 1'b1;
            if (start_end)
                phy_ready <= 1'b1;
        end

    // MANAGEMENT FRAME
    // Preamble, start 01, read 10, PHY and register 1, then turnaround and
    // 16 data bits driven by the PHY.
    wire [31:0] command = {2'b01, 2'b10, PHY_ADDRESS, 5'd1, 2'b11, 16'hFFFF};
    wire        mdio_sync;

    cdc_sync2 mdio_input (.clk(clk), .rst(rst_phy), .d(mdio_in), .q(mdio_sync));

    reg  [7:0]  divider;
    reg  [6:0]  bit_index;         // 0 to 31 preamble, 32 to 63 command and data
    reg  [2:0]  status;             // last three data bits, bit 2 is the link
    reg  [16:0] idle_count;
    reg         idle_end;            // idle_count == POLL_CYCLES
    reg         active;
    reg         mdc_fall;            // divider == MDC_HALF_CYCLES - 1
    reg         mdc_rise;            // divider == 2 MDC_HALF_CYCLES - 1

    always @(posedge clk or posedge rst_phy)
        if (rst_phy) begin
            divider    <= 8'd0;
            bit_index  <= 7'd0;
            status     <= 3'd0;
            idle_count <= 17'd0;
            idle_end   <= 1'b0;
            active     <= 1'b0;
            mdc_fall   <= 1'b0;
            mdc_rise   <= 1'b0;
            mdc        <= 1'b0;
            mdio_out   <= 1'b1;
            mdio_oe    <= 1'b0;
            link_up    <= 1'b0;
        end else if (!active) begin
            mdc      <= 1'b0;
            mdio_oe  <= 1'b0;
            mdio_out <= 1'b1;
            mdc_fall <= 1'b0;
            mdc_rise <= 1'b0;
            idle_end <= idle_count == POLL_CYCLES[16:0] - 17'd1;
            if (idle_end) begin
                idle_count <= 17'd0;
                idle_end   <= 1'b0;
                active     <= phy_ready;
                bit_index  <= 7'd0;
                divider    <= 8'd0;
            end else
                idle_count <= idle_count + 17'd1;
        end else begin
            divider  <= divider + 8'd1;
            mdc_fall <= divider == MDC_HALF_CYCLES[7:0] - 8'd2;
            mdc_rise <= divider == 8'd2 * MDC_HALF_CYCLES[7:0] - 8'd2;
            if (mdc_fall) begin
                // falling edge: present the next bit
                mdc      <= 1'b0;
                mdio_oe  <= bit_index < 7'd46;
                mdio_out <= (bit_index < 7'd32) ? 1'b1 : command[5'd31 - bit_index[4:0]];
            end else if (mdc_rise) begin
                // rising edge: the PHY's data bit has settled since the last rise
                divider   <= 8'd0;
                mdc       <= 1'b1;
                bit_index <= bit_index + 7'd1;
                if (bit_index >= 7'd48)
                    status <= {status[1:0], mdio_sync};
                if (bit_index == 7'd64) begin
                    active  <= 1'b0;
                    link_up <= status[2];
                end
            end
        end

endmodule
