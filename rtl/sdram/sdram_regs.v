// Register block 0xC of the SDRAM domain.
module sdram_regs (
    input             clk,
    input             rst,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    // Only bit 0 of a write is defined in this block.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] reg_rdata,
    output reg        reg_ack,

    input             init_done,
    input             case_running,
    input             loader_busy,
    input             refresh_pulse,
    input      [18:0] ring_next,
    input      [31:0] records_written,
    input      [15:0] records_dropped,
    input      [15:0] bulk_refused,
    input      [15:0] loads_done,
    input      [15:0] loads_failed,

    output reg        library_valid,
    output reg        ring_restart
);

    // The library is invalid after every reset of this domain, because refresh
    // stopped, and only the host marks it valid again once it has reloaded it.
    reg  [31:0] refresh_count;
    reg         reg_req_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            refresh_count <= 32'd0;
        end else if (refresh_pulse) begin
            refresh_count <= refresh_count + 32'd1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_rdata     <= 32'd0;
            reg_ack       <= 1'b0;
            reg_req_seen  <= 1'b0;
            library_valid <= 1'b0;
            ring_restart  <= 1'b0;
        end else begin
            reg_req_seen <= reg_req;
            reg_ack      <= 1'b0;
            ring_restart <= 1'b0;
            if (reg_req && !reg_req_seen && reg_addr[15:12] == 4'hC) begin
                reg_ack <= 1'b1;
                case (reg_addr[11:4] == 8'd0 ? reg_addr[3:0] : 4'hF)
                4'h0: reg_rdata <= {28'd0, loader_busy, case_running, library_valid, init_done};
                4'h1: begin
                    reg_rdata <= {31'd0, library_valid};
                    if (reg_write) library_valid <= reg_wdata[0];
                end
                4'h2: begin
                    reg_rdata <= 32'd0;
                    if (reg_write) ring_restart <= reg_wdata[0];
                end
                4'h3: reg_rdata <= records_written;
                4'h4: reg_rdata <= {13'd0, ring_next};
                4'h5: reg_rdata <= {16'd0, records_dropped};
                4'h6: reg_rdata <= {16'd0, bulk_refused};
                4'h7: reg_rdata <= refresh_count;
                4'h8: reg_rdata <= {loads_failed, loads_done};
                4'h9: reg_rdata <= 32'd0;       // load refusal, ORed in by sdram_subsystem
                default: reg_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
