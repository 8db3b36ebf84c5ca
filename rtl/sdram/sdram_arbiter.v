// Fixed-priority choice of the next SDRAM piece: capture, then loader, then bulk.
module sdram_arbiter (
    input         clk,
    input         rst,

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

    // PORT SELECT
    // The winner is registered, so the request fields are chosen by a flop
    // and not by the ports' valid bits. A request is passed on only while
    // the registered winner is still the highest port asking, which keeps the
    // order exact and costs one cycle when the winner changes at an idle
    // controller.
    reg  [2:0] select;                  // one-hot: bulk, loader, capture

    always @(posedge clk or posedge rst)
        if (rst)
            select <= 3'b001;
        else if (cap_valid)
            select <= 3'b001;
        else if (load_valid)
            select <= 3'b010;
        else if (bulk_valid)
            select <= 3'b100;

    // REQUEST
    assign req_valid = (select[0] && cap_valid)
                    || (select[1] && load_valid && !cap_valid)
                    || (select[2] && bulk_valid && !cap_valid && !load_valid);
    assign req_port  = select[2] ? PORT_BULK : select[1] ? PORT_LOADER : PORT_CAPTURE;
    assign req_write = select[0] || (select[2] && bulk_write);
    assign req_addr  = ({24{select[0]}} & cap_addr) | ({24{select[1]}} & load_addr)
                     | ({24{select[2]}} & bulk_addr);
    assign req_len   = ({7{select[0]}} & cap_len) | ({7{select[1]}} & load_len)
                     | ({7{select[2]}} & bulk_len);

    assign cap_take  = req_take && select[0];
    assign load_take = req_take && select[1];
    assign bulk_take = req_take && select[2];

    // WRITE DATA
    assign wr_data      = (cur_port == PORT_CAPTURE) ? cap_wr_data : bulk_wr_data;
    assign cap_wr_take  = wr_take && (cur_port == PORT_CAPTURE);
    assign bulk_wr_take = wr_take && (cur_port == PORT_BULK);

    // READ DATA
    assign load_rd_valid = rd_valid && (rd_port == PORT_LOADER);
    assign bulk_rd_valid = rd_valid && (rd_port == PORT_BULK);

endmodule
