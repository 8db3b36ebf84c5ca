// Fault supervisor holding the outputs safe until the host re-arms them.
module solver_supervisor (
    input             clk,
    // The common synchronizer clears asynchronously and this unit synchronously.
    /* verilator lint_off SYNCASYNCNET */
    input             rst,
    /* verilator lint_on SYNCASYNCNET */

    input             rx_link_up,
    input      [1:0]  hb_ok,
    input             phy_link_up,     // from another domain
    input             host_activity,   // a register-port request of either session
    input             pll_locked,      // asynchronous
    input             overrun,
    input             config_fault,
    input             initial_wait,    // a case waits for its initial state

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata,

    output reg        fault_latched,
    output reg        outputs_safe,    // to the links and the digital outputs
    output     [15:0] fault_flags
);

    // SYNCHRONIZERS
    wire [1:0] status_sync;
    cdc_sync2 #(.WIDTH(2)) status_synchronizer (
        .clk(clk),
        .rst(rst),
        .d  ({pll_locked, phy_link_up}),
        .q  (status_sync)
    );

    // MICROSECOND TICK
    reg [6:0] prescale;
    reg       microsecond;
    always @(posedge clk) begin
        if (rst) begin
            prescale    <= 7'd0;
            microsecond <= 1'b0;
        end else begin
            prescale    <= (prescale == 7'd74) ? 7'd0 : prescale + 7'd1;
            microsecond <= prescale == 7'd74;
        end
    end

    // HOST TIMER
    reg [31:0] host_timeout;
    reg [31:0] host_idle;
    wire       host_request = reg_req || host_activity;
    wire       host_lost = host_idle >= host_timeout && !host_request;
    always @(posedge clk) begin
        if (rst)
            host_idle <= 32'd0;
        else if (host_request)
            host_idle <= 32'd0;
        else if (microsecond && host_idle != 32'hFFFFFFFF)
            host_idle <= host_idle + 32'd1;
    end

    // CONDITIONS AND EVENTS
    wire [8:0] fault_now = {3'b000, !status_sync[1], !status_sync[0], host_lost,
                        !hb_ok[1], !hb_ok[0], !rx_link_up};
    wire [8:0] events = {1'b0, config_fault, overrun, 6'd0};

    // LATCH AND RE-ARM
    wire       block_hit = reg_req && reg_addr[15:12] == 4'h0 && reg_addr[11:4] == 8'h01;
    wire       rearm = block_hit && reg_write && reg_addr[3:0] == 4'h2 && fault_now == 9'd0;
    reg  [8:0] fault_latch;
    wire       latched_next = rearm ? events != 9'd0
                                    : fault_latched || fault_now != 9'd0 || events != 9'd0;
    assign fault_flags = {fault_latched, 6'd0, fault_latch};
    always @(posedge clk) begin
        if (rst) begin
            fault_latch   <= 9'h100;
            fault_latched <= 1'b1;
            outputs_safe  <= 1'b1;
            host_timeout  <= 32'd100000;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else begin
            fault_latch   <= rearm ? events : fault_latch | fault_now | events;
            fault_latched <= latched_next;
            // The outputs also stay safe while a case waits for its initial
            // state. The OR is registered because the links synchronize it.
            outputs_safe  <= latched_next || initial_wait;
            if (block_hit && reg_write && reg_addr[3:0] == 4'h3)
                host_timeout <= reg_wdata;
            reg_ack   <= block_hit;
            reg_rdata <= 32'd0;
            if (block_hit && !reg_write)
                case (reg_addr[3:0])
                    4'h0:    reg_rdata <= {23'd0, fault_now};
                    4'h1:    reg_rdata <= {fault_latched, 22'd0, fault_latch};
                    4'h3:    reg_rdata <= host_timeout;
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule
