// SDRAM subsystem with its pads, the loader and capture crossings and their solver-side ends.
module sdram_subsystem #(
    parameter INIT_CYCLES = 20000
) (
    input         clk_sdram,
    input         clk_sdram_phase,     // CLKOS3
    input         rst_sdram,
    input         clk_solver,
    input         rst_solver,

    // SDRAM pins
    output        sdram_clk,
    output        sdram_cke,
    output        sdram_cs_n,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    output [1:0]  sdram_ba,
    output [12:0] sdram_a,
    output [1:0]  sdram_dqm,
    inout  [15:0] sdram_dq,

    // step strobes and V bus
    input         step_tick,
    input  [31:0] step_number,
    input         vbus_valid,
    input  [6:0]  vbus_node,
    input  [35:0] vbus_v0,
    input  [35:0] vbus_v1,

    // capture status vector
    input  [31:0] breaker_state,
    input  [5:0]  active_slot,
    input  [5:0]  arcing_set,
    input  [15:0] fault_flags,
    input  [15:0] breaker_events,
    input  [15:0] late_zero_count,
    input         case_running,

    // register block 0xB, solver domain
    input         cap_reg_req,
    input         cap_reg_write,
    input  [15:0] cap_reg_addr,
    input  [31:0] cap_reg_wdata,
    output [31:0] cap_reg_rdata,
    output        cap_reg_ack,

    // load request and status
    input         load_req,
    input  [5:0]  load_slot,
    input  [3:0]  load_poleset,
    input         load_abort,
    output        load_busy,
    output        load_done,
    output        load_error,
    output        standby_valid,
    output [5:0]  standby_slot,
    input         bank_flipped,
    output        library_valid,

    // coefficient and port-matrix writes
    output        coef_we,
    output [3:0]  coef_lane,
    output [10:0] coef_addr,
    output [35:0] coef_data,
    output        pm_we,
    output [10:0] pm_addr,
    output [35:0] pm_data,

    // bulk port, SDRAM domain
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

    // register block 0xC, SDRAM domain
    input         reg_req,
    input         reg_write,
    input  [15:0] reg_addr,
    input  [31:0] reg_wdata,
    output [31:0] reg_rdata,
    output        reg_ack
);

    // RESETS
    // Each block and each crossing side takes its own copy of its domain
    // reset. The SDRAM domain's blocks take theirs inside sdram_domain.
    wire        rst_loader_crossing, rst_capture_crossing, rst_registers;
    wire        rst_writer, rst_record;

    reset_local loader_crossing_reset  (.clk(clk_sdram),  .rst_in(rst_sdram),  .rst_out(rst_loader_crossing));
    reset_local capture_crossing_reset (.clk(clk_sdram),  .rst_in(rst_sdram),  .rst_out(rst_capture_crossing));
    reset_local registers_reset        (.clk(clk_sdram),  .rst_in(rst_sdram),  .rst_out(rst_registers));
    reset_local writer_reset           (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_writer));
    reset_local record_reset           (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_record));

    // PADS
    // The pad registers take their reset from the row guard, which lets them
    // go quiet only once every bank is closed.
    wire        pad_quiet, pad_cke, pad_dq_oe;
    wire [3:0]  pad_cmd;
    wire [1:0]  pad_ba;
    wire [12:0] pad_a;
    wire [15:0] pad_dq_out, pad_dq_in;

    sdram_phy phy (
        .clk(clk_sdram), .clk_phase(clk_sdram_phase), .rst(pad_quiet),
        .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_ba(pad_ba), .pad_a(pad_a),
        .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq));

    // RESETS SEEN ACROSS
    // An abort or a flip in mid-load resets the loader crossing from the solver
    // side, exactly as a solver-domain reset does. Each synchronizer takes the
    // other side's reset from a registered copy beside it, which keeps the
    // path between the domains short.
    wire        crossing_cut;
    wire        loader_solver_rst = rst_writer | crossing_cut;
    wire        loader_solver_copy;
    wire        sdram_reset_copy;
    wire        solver_cut_sdram;
    wire        sdram_reset_solver;

    reset_local solver_cut_copy (.clk(clk_solver), .rst_in(loader_solver_rst), .rst_out(loader_solver_copy));
    reset_local sdram_copy (.clk(clk_sdram), .rst_in(rst_loader_crossing), .rst_out(sdram_reset_copy));

    reset_sync solver_cut_sync (.clk(clk_sdram), .rst_in(loader_solver_copy), .rst_out(solver_cut_sdram));
    reset_sync sdram_reset_seen (.clk(clk_solver), .rst_in(sdram_reset_copy), .rst_out(sdram_reset_solver));

    // QUASI-STATIC BITS
    wire        library_valid_sdram;
    wire        case_running_sdram;

    cdc_sync2 library_sync (.clk(clk_solver), .rst(rst_writer), .d(library_valid_sdram), .q(library_valid));
    // case_running is registered once more here, so the crossing starts at a
    // register of this block and not at the breaker logic across the device.
    reg case_running_solver;

    always @(posedge clk_solver)
        case_running_solver <= case_running;

    cdc_sync2 running_sync (.clk(clk_sdram), .rst(rst_registers), .d(case_running_solver), .q(case_running_sdram));

    // LOADER CROSSING
    wire        cmd_valid, cmd_busy, cmd_dst_valid;
    wire [11:0] cmd_data, cmd_dst_data;
    wire        load_wr_en, load_wr_full, load_rd_en, load_rd_empty;
    wire [37:0] load_wr_data, load_rd_data;

    cdc_handshake #(.WIDTH(12)) load_command (
        .src_clk(clk_solver), .src_rst(loader_solver_rst), .src_valid(cmd_valid), .src_data(cmd_data),
        .src_busy(cmd_busy),
        .dst_clk(clk_sdram), .dst_rst(rst_loader_crossing), .dst_valid(cmd_dst_valid), .dst_data(cmd_dst_data));

    cdc_async_fifo #(.WIDTH(38), .DEPTH_LOG2(4)) load_data (
        .wr_clk(clk_sdram), .wr_rst(rst_loader_crossing), .wr_en(load_wr_en), .wr_data(load_wr_data),
        .wr_full(load_wr_full),
        .rd_clk(clk_solver), .rd_rst(loader_solver_rst), .rd_en(load_rd_en), .rd_data(load_rd_data),
        .rd_empty(load_rd_empty));

    loader_writer writer (
        .clk(clk_solver), .rst(rst_writer), .peer_reset(sdram_reset_solver), .crossing_cut(crossing_cut),
        .load_req(load_req), .load_slot(load_slot), .load_poleset(load_poleset), .load_abort(load_abort),
        .load_busy(load_busy), .load_done(load_done), .load_error(load_error),
        .standby_valid(standby_valid), .standby_slot(standby_slot), .bank_flipped(bank_flipped),
        .cmd_valid(cmd_valid), .cmd_data(cmd_data), .cmd_busy(cmd_busy),
        .fifo_rd_en(load_rd_en), .fifo_rd_data(load_rd_data), .fifo_rd_empty(load_rd_empty),
        .coef_we(coef_we), .coef_lane(coef_lane), .coef_addr(coef_addr), .coef_data(coef_data),
        .pm_we(pm_we), .pm_addr(pm_addr), .pm_data(pm_data));

    // CAPTURE CROSSING
    wire        cap_wr_en, cap_wr_full, cap_rd_en, cap_rd_empty;
    wire [16:0] cap_wr_data, cap_rd_data;

    capture_record record (
        .clk(clk_solver), .rst(rst_record),
        .step_tick(step_tick), .step_number(step_number),
        .vbus_valid(vbus_valid), .vbus_node(vbus_node), .vbus_v0(vbus_v0), .vbus_v1(vbus_v1),
        .breaker_state(breaker_state), .active_slot(active_slot), .arcing_set(arcing_set),
        .fault_flags(fault_flags), .breaker_events(breaker_events), .late_zero_count(late_zero_count),
        .reg_req(cap_reg_req), .reg_write(cap_reg_write), .reg_addr(cap_reg_addr),
        .reg_wdata(cap_reg_wdata), .reg_rdata(cap_reg_rdata), .reg_ack(cap_reg_ack),
        .fifo_wr_en(cap_wr_en), .fifo_wr_data(cap_wr_data), .fifo_wr_full(cap_wr_full));

    cdc_async_fifo #(.WIDTH(17), .DEPTH_LOG2(5)) capture_data (
        .wr_clk(clk_solver), .wr_rst(rst_record), .wr_en(cap_wr_en), .wr_data(cap_wr_data),
        .wr_full(cap_wr_full),
        .rd_clk(clk_sdram), .rd_rst(rst_capture_crossing), .rd_en(cap_rd_en), .rd_data(cap_rd_data),
        .rd_empty(cap_rd_empty));

    // REGISTER BUS STAGE
    // The domain's sequencer sits in the host link, across the device from
    // the SDRAM side, so the bus is registered once here before any decode.
    // A request in the last cycle of the registers' reset is not taken.
    reg        bus_req, bus_write;
    reg [15:0] bus_addr;
    reg [31:0] bus_wdata;

    always @(posedge clk_sdram or posedge rst_registers)
        if (rst_registers)
            bus_req <= 1'b0;
        else
            bus_req <= reg_req;

    always @(posedge clk_sdram) begin
        bus_write <= reg_write;
        bus_addr  <= reg_addr;
        bus_wdata <= reg_wdata;
    end

    // LOAD REFUSAL
    // Each error word of the loader carries the cause, slot and pole set of a
    // load that the SDRAM side refused. The core answers 0xC009 with 0, and
    // the last refusal is ORed into that reply here.
    localparam [5:0] LOAD_ERROR = 6'b11_0010;   // control kind, error code

    wire [31:0] core_rdata;
    reg  [31:0] refusal;
    reg         refusal_asked;
    reg         request_seen;
    wire        refusal_word = load_wr_en && load_wr_data[37:32] == LOAD_ERROR && load_wr_data[18:16] != 3'd0;

    always @(posedge clk_sdram or posedge rst_registers)
        if (rst_registers) begin
            refusal       <= 32'd0;
            refusal_asked <= 1'b0;
            request_seen  <= 1'b0;
        end else begin
            if (refusal_word)
                refusal <= {13'd0, load_wr_data[18:16], 4'd0, load_wr_data[3:0], 2'd0, load_wr_data[9:4]};
            request_seen <= bus_req;
            if (bus_req && !request_seen)
                refusal_asked <= bus_addr == 16'hC009;
        end

    assign reg_rdata = core_rdata | (refusal_asked ? refusal : 32'd0);

    // SDRAM DOMAIN
    sdram_domain #(.INIT_CYCLES(INIT_CYCLES)) core (
        .clk(clk_sdram), .rst(rst_sdram),
        .pad_quiet(pad_quiet), .pad_cke(pad_cke), .pad_cmd(pad_cmd), .pad_ba(pad_ba), .pad_a(pad_a),
        .pad_dq_out(pad_dq_out), .pad_dq_oe(pad_dq_oe), .pad_dq_in(pad_dq_in),
        .solver_cut(solver_cut_sdram), .load_cmd_valid(cmd_dst_valid), .load_cmd_data(cmd_dst_data),
        .load_fifo_wr_en(load_wr_en), .load_fifo_wr_data(load_wr_data), .load_fifo_wr_full(load_wr_full),
        .cap_fifo_rd_en(cap_rd_en), .cap_fifo_rd_data(cap_rd_data), .cap_fifo_rd_empty(cap_rd_empty),
        .case_running(case_running_sdram),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done),
        .reg_req(bus_req), .reg_write(bus_write), .reg_addr(bus_addr), .reg_wdata(bus_wdata),
        .reg_rdata(core_rdata), .reg_ack(reg_ack),
        .library_valid(library_valid_sdram));

endmodule
