// Fixed-priority choice of the next SDRAM piece: capture, then loader, then bulk.
module sdram_arbiter (
    // capture writes
    input         cap_valid,
    input  [23:0] cap_addr,
    input  [6:0]  cap_len,
    output        cap_take,
    output        cap_wr_take,
    input  [15:0] cap_wr_data,

    // loader reads
    input         load_valid,
    input  [23:0] load_addr,
    input  [6:0]  load_len,
    output        load_take,
    output        load_rd_valid,

    // bulk reads and writes
    input         bulk_valid,
    input         bulk_write,
    input  [23:0] bulk_addr,
    input  [6:0]  bulk_len,
    output        bulk_take,
    output        bulk_wr_take,
    input  [15:0] bulk_wr_data,
    output        bulk_rd_valid,

    // controller
    output        req_valid,
    output        req_write,
    output [23:0] req_addr,
    output [6:0]  req_len,
    output [1:0]  req_port,
    input         req_take,
    input  [1:0]  cur_port,
    input         wr_take,
    output [15:0] wr_data,
    input         rd_valid,
    input  [1:0]  rd_port
);

    localparam [1:0] PORT_CAPTURE = 2'd0;
    localparam [1:0] PORT_LOADER  = 2'd1;
    localparam [1:0] PORT_BULK    = 2'd2;

    // REQUEST
    assign req_valid = cap_valid || load_valid || bulk_valid;
    assign req_port  = cap_valid ? PORT_CAPTURE : load_valid ? PORT_LOADER : PORT_BULK;
    assign req_write = cap_valid ? 1'b1 : load_valid ? 1'b0 : bulk_write;
    assign req_addr  = cap_valid ? cap_addr : load_valid ? load_addr : bulk_addr;
    assign req_len   = cap_valid ? cap_len : load_valid ? load_len : bulk_len;

    assign cap_take  = req_take && (req_port == PORT_CAPTURE);
    assign load_take = req_take && (req_port == PORT_LOADER);
    assign bulk_take = req_take && (req_port == PORT_BULK);

    // WRITE DATA
    assign wr_data      = (cur_port == PORT_CAPTURE) ? cap_wr_data : bulk_wr_data;
    assign cap_wr_take  = wr_take && (cur_port == PORT_CAPTURE);
    assign bulk_wr_take = wr_take && (cur_port == PORT_BULK);

    // READ DATA
    assign load_rd_valid = rd_valid && (rd_port == PORT_LOADER);
    assign bulk_rd_valid = rd_valid && (rd_port == PORT_BULK);

endmodule
