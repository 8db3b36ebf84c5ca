// Logic of the clk_sdram domain: controller, arbiter, loader reader, capture writer, bulk port and registers.
module sdram_domain #(
    parameter INIT_CYCLES = 20000
) (
    input         clk,
    input         rst,                 // domain reset, copied per block here

    // pads
    output        pad_quiet,           // pad registers in reset
    output        pad_cke,
    output [3:0]  pad_cmd,
    output [1:0]  pad_ba,
    output [12:0] pad_a,
    output [15:0] pad_dq_out,
    output        pad_dq_oe,
    input  [15:0] pad_dq_in,

    // loader crossing
    input         solver_cut,          // solver side of the loader crossing in reset
    input         load_cmd_valid,
    input  [11:0] load_cmd_data,
    output        load_fifo_wr_en,
    output [37:0] load_fifo_wr_data,
    input         load_fifo_wr_full,

    // capture crossing
    output        cap_fifo_rd_en,
    input  [16:0] cap_fifo_rd_data,
    input         cap_fifo_rd_empty,

    // bulk port
    input         case_running,
    output        bulk_ready,
    input         bulk_req,
    input         bulk_write,
    input  [23:0] bulk_addr,
    input  [9:0]  bulk_len,
    output        bulk_ack,
    output        bulk_refuse,
    input  [15:0] bulk_wr_data,
    output        bulk_wr_take,
    output        bulk_rd_valid,
    output [15:0] bulk_rd_data,
    output        bulk_done,

    // register block 0xC
    input         reg_req,
    input         reg_write,
    input  [15:0] reg_addr,
    input  [31:0] reg_wdata,
    output [31:0] reg_rdata,
    output        reg_ack,

    output        library_valid
);

    // RESETS
    // Every block takes its own copy of the domain reset, so no reset net
    // spans the unit and each copy is placed among its loads. The row guard
    // has none. The controller's copy is a flop of the guard, set on a clock
    // edge and held while the guard closes the banks, so the pads never take
    // a command torn by the reset.
    // The guard also reads the controller's copy as the edge it stops on.
    /* verilator lint_off SYNCASYNCNET */
    wire        rst_ctrl;
    /* verilator lint_on SYNCASYNCNET */
    wire        rst_arbiter, rst_reader, rst_capture, rst_bulk, rst_regs;

    reset_local arbiter_reset (.clk(clk), .rst_in(rst), .rst_out(rst_arbiter));
    reset_local reader_reset  (.clk(clk), .rst_in(rst), .rst_out(rst_reader));
    reset_local capture_reset (.clk(clk), .rst_in(rst), .rst_out(rst_capture));
    reset_local bulk_reset    (.clk(clk), .rst_in(rst), .rst_out(rst_bulk));
    reset_local regs_reset    (.clk(clk), .rst_in(rst), .rst_out(rst_regs));

    // CONTROLLER
    wire        req_valid, req_write, req_take, wr_take, rd_valid;
    wire [23:0] req_addr;
    wire [6:0]  req_len;
    wire [1:0]  req_port, cur_port, rd_port;
    wire [15:0] wr_data, rd_data;
    wire        init_done, refresh_pulse, powered;
    wire        ctrl_cke;
    wire [3:0]  ctrl_cmd;
    wire [12:0] ctrl_a;

    sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) ctrl (
        .clk(clk), .rst(rst_ctrl),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
        .req_port(req_port), .req_take(req_take), .cur_port(cur_port),
        .wr_take(wr_take), .wr_data(wr_data),
        .rd_valid(rd_valid), .rd_port(rd_port), .rd_data(rd_data),
        .init_done(init_done), .refresh_pulse(refresh_pulse), .powered(powered),
        .pad_cke(ctrl_cke), .pad_cmd(ctrl_cmd), .pad_ba(pad_ba), .pad_a(ctrl_a),
        .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in));

    // ROW GUARD
    // Without it a domain reset drops CKE with a row open and leaves the row
    // open through the 200 us power-up wait, past tRAS(max).
    sdram_row_guard guard (
        .clk(clk), .rst(rst), .powered(powered),
        .ctrl_cke(ctrl_cke), .ctrl_cmd(ctrl_cmd), .ctrl_a(ctrl_a),
        .ctrl_reset(rst_ctrl),
        .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_a(pad_a), .quiet(pad_quiet));

    // ARBITER
    wire        cap_valid, cap_take, cap_wr_take;
    wire [23:0] cap_addr;
    wire [6:0]  cap_len;
    wire [15:0] cap_wr_data;
    wire        load_valid, load_take, load_rd_valid;
    wire [23:0] load_addr;
    wire [6:0]  load_len;
    wire        arb_bulk_valid, arb_bulk_write, arb_bulk_take, arb_bulk_wr_take, arb_bulk_rd_valid;
    wire [23:0] arb_bulk_addr;
    wire [6:0]  arb_bulk_len;
    wire [15:0] arb_bulk_wr_data;

    sdram_arbiter arbiter (
        .clk(clk), .rst(rst_arbiter),
        .cap_valid(cap_valid), .cap_addr(cap_addr), .cap_len(cap_len), .cap_take(cap_take),
        .cap_wr_take(cap_wr_take), .cap_wr_data(cap_wr_data),
        .load_valid(load_valid), .load_addr(load_addr), .load_len(load_len), .load_take(load_take),
        .load_rd_valid(load_rd_valid),
        .bulk_valid(arb_bulk_valid), .bulk_write(arb_bulk_write), .bulk_addr(arb_bulk_addr),
        .bulk_len(arb_bulk_len), .bulk_take(arb_bulk_take), .bulk_wr_take(arb_bulk_wr_take),
        .bulk_wr_data(arb_bulk_wr_data), .bulk_rd_valid(arb_bulk_rd_valid),
        .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_len(req_len),
        .req_port(req_port), .req_take(req_take), .cur_port(cur_port), .wr_take(wr_take),
        .wr_data(wr_data), .rd_valid(rd_valid), .rd_port(rd_port));

    // LOADER READER
    wire        loader_busy;
    wire [15:0] loads_done, loads_failed;

    loader_reader reader (
        .clk(clk), .rst(rst_reader), .library_valid(library_valid), .peer_reset(solver_cut),
        .cmd_valid(load_cmd_valid), .cmd_data(load_cmd_data),
        .load_valid(load_valid), .load_addr(load_addr), .load_len(load_len), .load_take(load_take),
        .load_rd_valid(load_rd_valid), .rd_data(rd_data),
        .fifo_wr_en(load_fifo_wr_en), .fifo_wr_data(load_fifo_wr_data), .fifo_wr_full(load_fifo_wr_full),
        .busy(loader_busy), .loads_done(loads_done), .loads_failed(loads_failed));

    // CAPTURE WRITER
    wire        ring_restart;
    wire [18:0] ring_next;
    wire [31:0] records_written;
    wire [15:0] records_dropped;

    capture_writer capture (
        .clk(clk), .rst(rst_capture),
        .fifo_rd_en(cap_fifo_rd_en), .fifo_rd_data(cap_fifo_rd_data), .fifo_rd_empty(cap_fifo_rd_empty),
        .cap_valid(cap_valid), .cap_addr(cap_addr), .cap_len(cap_len), .cap_take(cap_take),
        .cap_wr_take(cap_wr_take), .cap_wr_data(cap_wr_data),
        .ring_restart(ring_restart), .ring_next(ring_next),
        .records_written(records_written), .records_dropped(records_dropped));

    // BULK PORT
    wire [15:0] bulk_refused;

    sdram_bulk bulk (
        .clk(clk), .rst(rst_bulk), .ctrl_ready(init_done), .case_running(case_running),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done),
        .arb_valid(arb_bulk_valid), .arb_write(arb_bulk_write), .arb_addr(arb_bulk_addr),
        .arb_len(arb_bulk_len), .arb_take(arb_bulk_take), .arb_wr_take(arb_bulk_wr_take),
        .arb_wr_data(arb_bulk_wr_data), .arb_rd_valid(arb_bulk_rd_valid), .rd_data(rd_data),
        .refused_count(bulk_refused));

    // REGISTERS
    sdram_regs regs (
        .clk(clk), .rst(rst_regs),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack),
        .init_done(init_done), .case_running(case_running), .loader_busy(loader_busy),
        .refresh_pulse(refresh_pulse), .ring_next(ring_next), .records_written(records_written),
        .records_dropped(records_dropped), .bulk_refused(bulk_refused),
        .loads_done(loads_done), .loads_failed(loads_failed),
        .library_valid(library_valid), .ring_restart(ring_restart));

endmodule
