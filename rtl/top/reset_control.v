// Register block 0xF: timed reset request of each clock domain alone.
module reset_control #(
    parameter PULSE_CYCLES = 256
) (
    input  wire        clk,
    input  wire        rst_power,           // PLL_SYS lock only, never the solver domain's reset

    input  wire        reg_req,
    input  wire        reg_write,
    /* verilator lint_off UNUSED */
    input  wire [15:0] reg_addr,           // block decoded by the fabric
    /* verilator lint_on UNUSED */
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,

    output reg  [5:0]  reset_request        // solver, sdram, sclk_tx, eth_tx, eth_rx, sclk_rx
);

    reg [8:0] remaining [0:5];
    integer domain;

    // The acknowledge goes out before the pulse starts, so a request that
    // resets the Ethernet or solver domain still completes on the bus.
    always @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
            reset_request <= 6'd0;
            for (domain = 0; domain < 6; domain = domain + 1)
                remaining[domain] <= 9'd0;
        end else begin
            reg_ack <= reg_req;
            if (reg_req)
                reg_rdata <= {26'd0, reset_request};

            for (domain = 0; domain < 6; domain = domain + 1) begin
                if (reg_req && reg_write && reg_addr[11:0] == 12'h000 && reg_wdata[domain])
                    remaining[domain] <= PULSE_CYCLES[8:0] + 9'd8;
                else if (remaining[domain] != 9'd0)
                    remaining[domain] <= remaining[domain] - 9'd1;
                reset_request[domain] <= remaining[domain] != 9'd0 && remaining[domain] <= PULSE_CYCLES[8:0];
            end
        end
    end

endmodule
