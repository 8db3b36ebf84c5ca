// SDRAM pad cells with every command, address and data bit registered in its I/O tile.
module sdram_phy (
    input         clk,
    input         clk_phase,       // CLKOS3, forwarded as the SDRAM clock
    input         rst,

    input         pad_cke,
    input  [3:0]  pad_cmd,
    input  [1:0]  pad_ba,
    input  [12:0] pad_a,
    input  [15:0] pad_dq_out,
    input         pad_dq_oe,
    output [15:0] pad_dq_in,

    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [1:0]  sdram_dqm,
    inout  [15:0] sdram_dq
);

    // FORWARDED CLOCK
    ODDRX1F clock_out (.SCLK(clk_phase), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // COMMAND
    // The pad registers reset synchronously, so a reset never moves a pin between
    // clock edges and the SDRAM sees a clean DESELECT rather than a torn command.
    wire [3:0] cmd_pins;
    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = cmd_pins;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_cmd
            OFS1P3JX cmd_reg (.SCLK(clk), .SP(1'b1), .PD(rst), .D(pad_cmd[n]), .Q(cmd_pins[n]));
        end
    endgenerate

    OFS1P3IX cke_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_cke), .Q(sdram_cke));

    // ADDRESS
    generate
        for (n = 0; n < 2; n = n + 1) begin : g_ba
            OFS1P3IX ba_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_ba[n]), .Q(sdram_ba[n]));
            OFS1P3IX dqm_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(1'b0), .Q(sdram_dqm[n]));
        end
        for (n = 0; n < 13; n = n + 1) begin : g_a
            OFS1P3IX a_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_a[n]), .Q(sdram_a[n]));
        end
    endgenerate

    // DATA
    // Each bit has its own tristate register, so the pads turn round on the same edge as the data.
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_dq
            wire dq_out;
            wire dq_hiz;
            wire dq_pin_in;
            OFS1P3IX dq_out_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_dq_out[n]), .Q(dq_out));
            OFS1P3JX dq_oe_reg (.SCLK(clk), .SP(1'b1), .PD(rst), .D(~pad_dq_oe), .Q(dq_hiz));
            IFS1P3DX dq_in_reg (.SCLK(clk), .SP(1'b1), .CD(rst), .D(dq_pin_in), .Q(pad_dq_in[n]));
            BB dq_pad (.I(dq_out), .T(dq_hiz), .O(dq_pin_in), .B(sdram_dq[n]));
        end
    endgenerate

endmodule
