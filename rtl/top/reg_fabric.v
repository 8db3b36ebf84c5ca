// Solver-domain register bus decode by block number.
module reg_fabric (
    input  wire         clk,
    input  wire         rst,

    // MASTER
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_ack,

    // SLAVES, ONE REQUEST BIT PER BLOCK
    output wire [15:0]  slave_req,
    output wire         slave_write,
    output wire [15:0]  slave_addr,
    output wire [31:0]  slave_wdata,
    input  wire [511:0] slave_rdata,        // block b in bits [32b+31:32b]
    input  wire [15:0]  slave_ack,
    input  wire [15:0]  slave_present       // constant, blocks with a unit behind them
);

    wire [3:0] block = reg_addr[15:12];

    assign slave_req   = reg_req ? (16'd1 << block) & slave_present : 16'd0;
    assign slave_write = reg_write;
    assign slave_addr  = reg_addr;
    assign slave_wdata = reg_wdata;

    // RESPONSE
    // A block with no unit behind it acknowledges at once and reads 0, so a
    // stray host access never hangs the bus.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= 1'b0;
            if (reg_req && !slave_present[block]) begin
                reg_ack   <= 1'b1;
                reg_rdata <= 32'd0;
            end else if (|(slave_ack & slave_present)) begin
                reg_ack   <= 1'b1;
                reg_rdata <= slave_rdata[32 * block +: 32];
            end
        end
    end

endmodule
