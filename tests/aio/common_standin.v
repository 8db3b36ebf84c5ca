// Stand-in clock-crossing cells with the contract's ports, for the unit testbenches only.
`timescale 1ns/1ps

module reset_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);
    reg [1:0] stage;
    always @(posedge clk or posedge rst_in)
        if (rst_in) stage <= 2'b11;
        else        stage <= {stage[0], 1'b0};
    assign rst_out = stage[1];
endmodule

module cdc_sync2 #(parameter WIDTH = 1) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    reg [WIDTH-1:0] meta, sync;
    always @(posedge clk or posedge rst)
        if (rst) begin meta <= 0; sync <= 0; end
        else begin meta <= d; sync <= meta; end
    assign q = sync;
endmodule

module cdc_pulse (
    input  wire src_clk,
    input  wire src_rst,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_rst,
    output wire dst_pulse
);
    reg toggle;
    always @(posedge src_clk or posedge src_rst)
        if (src_rst) toggle <= 1'b0;
        else if (src_pulse) toggle <= ~toggle;
    reg [2:0] sync;
    always @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) sync <= 3'b000;
        else sync <= {sync[1:0], toggle};
    assign dst_pulse = sync[2] ^ sync[1];
endmodule

// Either reset clears both pointers here. The real cell also holds both
// sides until both have entered reset.
module cdc_async_fifo #(parameter WIDTH = 8, parameter DEPTH_LOG2 = 4) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty
);
    localparam N = DEPTH_LOG2;
    wire any_rst = wr_rst | rd_rst;
    reg [WIDTH-1:0] mem [0:(1<<N)-1];
    reg [N:0] wptr_bin, wptr_gray, rptr_bin, rptr_gray;
    reg [N:0] wq1, wq2, rq1, rq2;
    function [N:0] g2b(input [N:0] g);
        integer i;
        begin
            g2b[N] = g[N];
            for (i = N-1; i >= 0; i = i - 1) g2b[i] = g2b[i+1] ^ g[i];
        end
    endfunction
    wire [N:0] wq_bin = g2b(wq2);
    wire [N:0] rq_bin = g2b(rq2);
    reg wr_hold, rd_hold;
    assign wr_full  = wr_hold | (wptr_bin == {~rq_bin[N], rq_bin[N-1:0]});
    assign rd_empty = rd_hold | (rptr_bin == wq_bin);
    assign rd_data  = mem[rptr_bin[N-1:0]];
    always @(posedge wr_clk or posedge any_rst)
        if (any_rst) begin wptr_bin <= 0; wptr_gray <= 0; rq1 <= 0; rq2 <= 0; wr_hold <= 1'b1; end
        else begin
            wr_hold <= 1'b0;
            rq1 <= rptr_gray; rq2 <= rq1;
            if (wr_en && !wr_full) begin
                mem[wptr_bin[N-1:0]] <= wr_data;
                wptr_bin  <= wptr_bin + 1'b1;
                wptr_gray <= (wptr_bin + 1'b1) ^ ((wptr_bin + 1'b1) >> 1);
            end
        end
    always @(posedge rd_clk or posedge any_rst)
        if (any_rst) begin rptr_bin <= 0; rptr_gray <= 0; wq1 <= 0; wq2 <= 0; rd_hold <= 1'b1; end
        else begin
            rd_hold <= 1'b0;
            wq1 <= wptr_gray; wq2 <= wq1;
            if (rd_en && !rd_empty) begin
                rptr_bin  <= rptr_bin + 1'b1;
                rptr_gray <= (rptr_bin + 1'b1) ^ ((rptr_bin + 1'b1) >> 1);
            end
        end
endmodule
