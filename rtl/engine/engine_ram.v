// Block RAM with one write port and one registered read port.
module engine_ram #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                  clk,
    input  wire                  we,
    input  wire [DEPTH_LOG2-1:0] waddr,
    input  wire [WIDTH-1:0]      wdata,
    input  wire [DEPTH_LOG2-1:0] raddr,
    output reg  [WIDTH-1:0]      q
);

    // A read of the address written on the same edge is undefined in the
    // EBR, so every user avoids it or bypasses it. no_rw_check keeps yosys
    // from adding its own collision logic behind the read port, and the
    // simulation returns X for the case.
    (* ram_style = "block", no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1 << DEPTH_LOG2) - 1];

    always @(posedge clk) begin
        if (we)
            mem[waddr] <= wdata;
        q <= mem[raddr];
`ifndef SYNTHESIS
        if (we && waddr == raddr)
            q <= {WIDTH{1'bx}};
`endif
    end

endmodule
