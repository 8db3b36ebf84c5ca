// Host link core: receive MAC, parser, controller, transmit MAC, PHY management and the crossings to the executing domains.
module eth_host_link #(
    parameter [47:0] MAC_ADDRESS      = 48'h024D52540001,
    parameter [31:0] IP_ADDRESS       = 32'hC0A80A02,    // 192.168.10.2
    parameter [15:0] REG_PORT         = 16'd50000,
    parameter [15:0] BULK_PORT        = 16'd50001,
    parameter [4:0]  PHY_ADDRESS      = 5'd1,
    parameter        PHY_RESET_CYCLES = 1250000,
    parameter        PHY_START_CYCLES = 6250000,
    parameter        POLL_CYCLES      = 125000,
    parameter        REPLY_TIMEOUT    = 262143
) (
    // RECEIVE
    input  wire        clk_eth_rx,
    input  wire        rst_eth_rx,
    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_error,

    // TRANSMIT
    input  wire        clk_eth_tx,
    input  wire        rst_eth_tx,
    input  wire        rst_phy,
    output wire [7:0]  tx_data,
    output wire        tx_valid,

    // PHY MANAGEMENT
    output wire        eth_rst_n,
    output wire        eth_mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,

    // SOLVER DOMAIN
    input  wire        clk_solver,
    input  wire        rst_solver,
    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_ack,
    output wire        host_activity,
    output wire        phy_link_up,

    // SDRAM DOMAIN
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    output wire        sdram_reg_req,
    output wire        sdram_reg_write,
    output wire [15:0] sdram_reg_addr,
    output wire [31:0] sdram_reg_wdata,
    input  wire [31:0] sdram_reg_rdata,
    input  wire        sdram_reg_ack,
    input  wire        bulk_ready,
    output wire        bulk_req,
    output wire        bulk_write,
    output wire [23:0] bulk_addr,
    output wire [9:0]  bulk_len,
    input  wire        bulk_ack,
    input  wire        bulk_refuse,
    output wire [15:0] bulk_wr_data,
    input  wire        bulk_wr_take,
    input  wire        bulk_rd_valid,
    input  wire [15:0] bulk_rd_data,
    input  wire        bulk_done,

    output wire [15:0] rx_bad_frames,     // clk_eth_rx
    output wire [15:0] rx_dropped_frames  // clk_eth_tx
);

    // BLOCK RESETS
    // Every block takes its own copy straight from the domain reset, so no
    // reset net spans the unit and all blocks of a domain leave reset on the
    // same edge. The near side of each crossing is reset with the block that
    // uses it.
    wire rst_mac_rx;                // clk_eth_rx
    wire rst_parser;                // clk_eth_tx
    // The controller's simulation checks also sample its reset.
    /* verilator lint_off SYNCASYNCNET */
    wire rst_engine;
    /* verilator lint_on SYNCASYNCNET */
    wire rst_mac_tx;
    wire rst_solver_port;
    wire rst_sdram_port;
    wire rst_solver_agent;          // clk_solver
    wire rst_sdram_agent;           // clk_sdram
    wire rst_bulk_agent;

    reset_local mac_rx_reset       (.clk(clk_eth_rx), .rst_in(rst_eth_rx), .rst_out(rst_mac_rx));
    reset_local parser_reset       (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_parser));
    reset_local engine_reset       (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_engine));
    reset_local mac_tx_reset       (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_mac_tx));
    reset_local solver_port_reset  (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_solver_port));
    reset_local sdram_port_reset   (.clk(clk_eth_tx), .rst_in(rst_eth_tx), .rst_out(rst_sdram_port));
    reset_local solver_agent_reset (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_solver_agent));
    reset_local sdram_agent_reset  (.clk(clk_sdram),  .rst_in(rst_sdram),  .rst_out(rst_sdram_agent));
    reset_local bulk_agent_reset   (.clk(clk_sdram),  .rst_in(rst_sdram),  .rst_out(rst_bulk_agent));

    // RECEIVE MAC AND CROSSING
    wire        rx_fifo_wr_en, rx_fifo_wr_full, rx_fifo_rd_en, rx_fifo_rd_empty;
    wire [9:0]  rx_fifo_wr_data, rx_fifo_rd_data;

    eth_mac_rx mac_rx (
        .clk(clk_eth_rx), .rst(rst_mac_rx),
        .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
        .fifo_wr_en(rx_fifo_wr_en), .fifo_wr_data(rx_fifo_wr_data), .fifo_wr_full(rx_fifo_wr_full),
        .bad_frames(rx_bad_frames));

    cdc_async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) rx_crossing (
        .wr_clk(clk_eth_rx), .wr_rst(rst_mac_rx), .wr_en(rx_fifo_wr_en), .wr_data(rx_fifo_wr_data),
        .wr_full(rx_fifo_wr_full),
        .rd_clk(clk_eth_tx), .rd_rst(rst_parser), .rd_en(rx_fifo_rd_en), .rd_data(rx_fifo_rd_data),
        .rd_empty(rx_fifo_rd_empty));

    // PARSER
    wire        frame_ready, frame_slot, frame_release;
    wire [1:0]  frame_kind;
    wire [47:0] frame_mac;
    wire [31:0] frame_ip;
    wire [15:0] frame_port, frame_length, rx_buffer_data;
    wire [10:0] rx_buffer_addr;

    eth_rx_frame #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS),
                   .REG_PORT(REG_PORT), .BULK_PORT(BULK_PORT)) parser (
        .clk(clk_eth_tx), .rst(rst_parser),
        .fifo_rd_en(rx_fifo_rd_en), .fifo_rd_data(rx_fifo_rd_data), .fifo_rd_empty(rx_fifo_rd_empty),
        .frame_ready(frame_ready), .frame_slot(frame_slot), .frame_kind(frame_kind),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_port(frame_port),
        .frame_length(frame_length), .frame_release(frame_release),
        .read_addr(rx_buffer_addr), .read_data(rx_buffer_data),
        .dropped_frames(rx_dropped_frames));

    // PEER RESETS
    // Each side sees the other's reset as a synchronized level, which lets it
    // answer for a port in reset and drop a reply that nobody waits for. The
    // level is a registered copy of the other side's reset, kept beside its
    // synchronizer so that the path between the domains stays short.
    wire [1:0]  port_reset;
    wire        eth_reset_solver, eth_reset_sdram;
    wire        solver_reset_copy, sdram_reset_copy;
    wire        eth_reset_copy_solver, eth_reset_copy_sdram;

    reset_local solver_copy (.clk(clk_solver), .rst_in(rst_solver_agent), .rst_out(solver_reset_copy));
    reset_local sdram_copy  (.clk(clk_sdram),  .rst_in(rst_sdram_agent), .rst_out(sdram_reset_copy));
    reset_local eth_copy_solver (.clk(clk_eth_tx), .rst_in(rst_solver_port), .rst_out(eth_reset_copy_solver));
    reset_local eth_copy_sdram  (.clk(clk_eth_tx), .rst_in(rst_sdram_port), .rst_out(eth_reset_copy_sdram));

    cdc_sync2 solver_reset_seen (.clk(clk_eth_tx), .rst(rst_solver_port), .d(solver_reset_copy), .q(port_reset[0]));
    cdc_sync2 sdram_reset_seen  (.clk(clk_eth_tx), .rst(rst_sdram_port), .d(sdram_reset_copy),  .q(port_reset[1]));
    cdc_sync2 eth_reset_in_solver (.clk(clk_solver), .rst(rst_solver_agent), .d(eth_reset_copy_solver),
                                   .q(eth_reset_solver));
    cdc_sync2 eth_reset_in_sdram  (.clk(clk_sdram),  .rst(rst_sdram_agent),  .d(eth_reset_copy_sdram),
                                   .q(eth_reset_sdram));

    // CONTROLLER
    wire [1:0]  request_valid, request_busy, reply_valid;
    wire [32:0] request_data, reply_data_solver, reply_data_sdram;
    wire        command_wr_en, command_wr_full, result_rd_en, result_rd_empty;
    wire [17:0] command_wr_data, result_rd_data;
    wire        tx_start, tx_busy;
    wire [10:0] tx_length;
    wire [9:0]  tx_read_addr;
    wire [15:0] tx_read_data;
    wire        host_request;
    wire [1:0]  session_open;

    eth_engine #(.MAC_ADDRESS(MAC_ADDRESS), .IP_ADDRESS(IP_ADDRESS), .REG_PORT(REG_PORT),
                 .BULK_PORT(BULK_PORT), .REPLY_TIMEOUT(REPLY_TIMEOUT)) engine (
        .clk(clk_eth_tx), .rst(rst_engine),
        .frame_ready(frame_ready), .frame_slot(frame_slot), .frame_kind(frame_kind),
        .frame_mac(frame_mac), .frame_ip(frame_ip), .frame_port(frame_port),
        .frame_length(frame_length), .frame_release(frame_release),
        .rx_addr(rx_buffer_addr), .rx_data(rx_buffer_data),
        .port_reset(port_reset), .request_valid(request_valid), .request_data(request_data),
        .request_busy(request_busy), .reply_valid(reply_valid),
        .reply_data_solver(reply_data_solver), .reply_data_sdram(reply_data_sdram),
        .command_wr_en(command_wr_en), .command_wr_data(command_wr_data),
        .command_wr_full(command_wr_full),
        .result_rd_en(result_rd_en), .result_rd_data(result_rd_data), .result_rd_empty(result_rd_empty),
        .tx_start(tx_start), .tx_length(tx_length), .tx_busy(tx_busy),
        .tx_read_addr(tx_read_addr), .tx_read_data(tx_read_data),
        .host_request(host_request), .session_open(session_open));

    // TRANSMIT MAC
    eth_mac_tx mac_tx (
        .clk(clk_eth_tx), .rst(rst_mac_tx),
        .start(tx_start), .length(tx_length), .busy(tx_busy),
        .buffer_addr(tx_read_addr), .buffer_data(tx_read_data),
        .tx_data(tx_data), .tx_valid(tx_valid));

    // SOLVER CROSSING AND SEQUENCER
    wire        solver_request_valid, solver_reply_valid, solver_reply_busy;
    wire [32:0] solver_request_data, solver_reply_data;

    cdc_handshake #(.WIDTH(33)) solver_request (
        .src_clk(clk_eth_tx), .src_rst(rst_solver_port), .src_valid(request_valid[0]), .src_data(request_data),
        .src_busy(request_busy[0]),
        .dst_clk(clk_solver), .dst_rst(rst_solver_agent), .dst_valid(solver_request_valid),
        .dst_data(solver_request_data));

    cdc_handshake #(.WIDTH(33)) solver_reply (
        .src_clk(clk_solver), .src_rst(rst_solver_agent), .src_valid(solver_reply_valid),
        .src_data(solver_reply_data), .src_busy(solver_reply_busy),
        .dst_clk(clk_eth_tx), .dst_rst(rst_solver_port), .dst_valid(reply_valid[0]),
        .dst_data(reply_data_solver));

    /* verilator lint_off PINCONNECTEMPTY */
    eth_reg_agent #(.HAS_BULK(0)) solver_agent (
        .clk(clk_solver), .rst(rst_solver_agent), .peer_reset(eth_reset_solver),
        .request_valid(solver_request_valid), .request_data(solver_request_data),
        .reply_valid(solver_reply_valid), .reply_data(solver_reply_data), .reply_busy(solver_reply_busy),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata), .reg_ack(reg_ack),
        .transfer_open(), .transfer_number());
    /* verilator lint_on PINCONNECTEMPTY */

    // SDRAM CROSSING AND SEQUENCER
    wire        sdram_request_valid, sdram_reply_valid, sdram_reply_busy;
    wire [32:0] sdram_request_data, sdram_reply_data;
    wire        transfer_open;
    wire [31:0] transfer_number;

    cdc_handshake #(.WIDTH(33)) sdram_request (
        .src_clk(clk_eth_tx), .src_rst(rst_sdram_port), .src_valid(request_valid[1]), .src_data(request_data),
        .src_busy(request_busy[1]),
        .dst_clk(clk_sdram), .dst_rst(rst_sdram_agent), .dst_valid(sdram_request_valid),
        .dst_data(sdram_request_data));

    cdc_handshake #(.WIDTH(33)) sdram_reply (
        .src_clk(clk_sdram), .src_rst(rst_sdram_agent), .src_valid(sdram_reply_valid),
        .src_data(sdram_reply_data), .src_busy(sdram_reply_busy),
        .dst_clk(clk_eth_tx), .dst_rst(rst_sdram_port), .dst_valid(reply_valid[1]),
        .dst_data(reply_data_sdram));

    eth_reg_agent #(.HAS_BULK(1)) sdram_agent (
        .clk(clk_sdram), .rst(rst_sdram_agent), .peer_reset(eth_reset_sdram),
        .request_valid(sdram_request_valid), .request_data(sdram_request_data),
        .reply_valid(sdram_reply_valid), .reply_data(sdram_reply_data), .reply_busy(sdram_reply_busy),
        .reg_req(sdram_reg_req), .reg_write(sdram_reg_write), .reg_addr(sdram_reg_addr),
        .reg_wdata(sdram_reg_wdata), .reg_rdata(sdram_reg_rdata), .reg_ack(sdram_reg_ack),
        .transfer_open(transfer_open), .transfer_number(transfer_number));

    // BULK CROSSINGS AND EXECUTOR
    wire        command_rd_en, command_rd_empty, result_wr_en, result_wr_full;
    wire [17:0] command_rd_data, result_wr_data;

    cdc_async_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) bulk_command (
        .wr_clk(clk_eth_tx), .wr_rst(rst_sdram_port), .wr_en(command_wr_en), .wr_data(command_wr_data),
        .wr_full(command_wr_full),
        .rd_clk(clk_sdram), .rd_rst(rst_bulk_agent), .rd_en(command_rd_en), .rd_data(command_rd_data),
        .rd_empty(command_rd_empty));

    cdc_async_fifo #(.WIDTH(18), .DEPTH_LOG2(4)) bulk_result (
        .wr_clk(clk_sdram), .wr_rst(rst_bulk_agent), .wr_en(result_wr_en), .wr_data(result_wr_data),
        .wr_full(result_wr_full),
        .rd_clk(clk_eth_tx), .rd_rst(rst_sdram_port), .rd_en(result_rd_en), .rd_data(result_rd_data),
        .rd_empty(result_rd_empty));

    eth_bulk_agent bulk_agent (
        .clk(clk_sdram), .rst(rst_bulk_agent), .peer_reset(eth_reset_sdram),
        .transfer_open(transfer_open), .transfer_number(transfer_number),
        .command_rd_en(command_rd_en), .command_rd_data(command_rd_data), .command_rd_empty(command_rd_empty),
        .result_wr_en(result_wr_en), .result_wr_data(result_wr_data), .result_wr_full(result_wr_full),
        .bulk_ready(bulk_ready), .bulk_req(bulk_req), .bulk_write(bulk_write), .bulk_addr(bulk_addr),
        .bulk_len(bulk_len), .bulk_ack(bulk_ack), .bulk_refuse(bulk_refuse),
        .bulk_wr_data(bulk_wr_data), .bulk_wr_take(bulk_wr_take),
        .bulk_rd_valid(bulk_rd_valid), .bulk_rd_data(bulk_rd_data), .bulk_done(bulk_done));

    // PHY MANAGEMENT
    wire link_up;

    eth_mdio #(.PHY_ADDRESS(PHY_ADDRESS), .RESET_CYCLES(PHY_RESET_CYCLES),
               .START_CYCLES(PHY_START_CYCLES), .POLL_CYCLES(POLL_CYCLES)) management (
        .clk(clk_eth_tx), .rst_phy(rst_phy),
        .phy_reset_n(eth_rst_n), .mdc(eth_mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe),
        .mdio_in(mdio_in), .link_up(link_up));

    // SUPERVISOR SIGNALS
    cdc_sync2 link_sync (.clk(clk_solver), .rst(rst_solver_agent), .d(link_up), .q(phy_link_up));

    cdc_pulse activity (
        .src_clk(clk_eth_tx), .src_rst(rst_solver_port), .src_pulse(host_request),
        .dst_clk(clk_solver), .dst_rst(rst_solver_agent), .dst_pulse(host_activity));

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, session_open};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
