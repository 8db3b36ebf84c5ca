// Top level of the grid simulator image.
module mirabilite_top (
    // CLOCK AND TIMING
    input  wire        clk25,
    input  wire        pps,

    // RGMII
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    input  wire        eth_rxc,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_mdc,
    inout  wire        eth_mdio,
    output wire        eth_rst_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq,

    // CONVERTER LINKS
    output wire        aout0_clk,
    output wire [1:0]  aout0_d,
    output wire        aout1_clk,
    output wire [1:0]  aout1_d,
    input  wire        aout0_hb,
    input  wire        aout1_hb,
    input  wire        ain_clk,
    input  wire [1:0]  ain_d,

    // ISOLATED LINES
    input  wire [31:0] din,
    output wire [31:0] dout
);

    // CLOCKS
    wire clk_solver;
    wire clk_sdram;
    wire clk_sdram_phase;
    wire eclk_tx;
    wire sclk_tx;
    wire clk_eth_tx;
    wire clk_eth_tx90;
    wire clk_eth_rx = eth_rxc;
    wire pll_sys_lock;
    wire pll_eth_lock;

    clocks clocks (
        .clk25           (clk25),
        .clk_solver      (clk_solver),
        .clk_sdram       (clk_sdram),
        .clk_sdram_phase (clk_sdram_phase),
        .eclk_tx         (eclk_tx),
        .sclk_tx         (sclk_tx),
        .clk_eth_tx      (clk_eth_tx),
        .clk_eth_tx90    (clk_eth_tx90),
        .pll_sys_lock    (pll_sys_lock),
        .pll_eth_lock    (pll_eth_lock)
    );

    // RESETS
    wire [5:0] reset_request;
    wire rst_solver;
    wire rst_sdram;
    wire rst_sclk_tx;
    wire rst_eth_tx;
    wire rst_eth_rx;

    resets resets (
        .clk_solver            (clk_solver),
        .clk_sdram             (clk_sdram),
        .sclk_tx               (sclk_tx),
        .clk_eth_tx            (clk_eth_tx),
        .clk_eth_rx            (clk_eth_rx),
        .pll_sys_lock          (pll_sys_lock),
        .pll_eth_lock          (pll_eth_lock),
        .solver_reset_request  (reset_request[0]),
        .sdram_reset_request   (reset_request[1]),
        .sclk_tx_reset_request (reset_request[2]),
        .eth_tx_reset_request  (reset_request[3]),
        .eth_rx_reset_request  (reset_request[4]),
        .rst_solver            (rst_solver),
        .rst_sdram             (rst_sdram),
        .rst_sclk_tx           (rst_sclk_tx),
        .rst_eth_tx            (rst_eth_tx),
        .rst_eth_rx            (rst_eth_rx)
    );

    // The reset control block and the PHY reset see only power-up and PLL
    // lock, so a register request never resets its own requester.
    wire rst_power_solver;
    wire rst_phy;

    reset_sync power_solver_reset (
        .clk(clk_solver), .rst_in(~pll_sys_lock), .rst_out(rst_power_solver));

    reset_sync phy_reset (
        .clk(clk_eth_tx), .rst_in(~pll_eth_lock), .rst_out(rst_phy));

    // The input link resets asynchronously and is released by its own card
    // clock inside the link.
    wire rst_rx = ~pll_sys_lock | reset_request[5];

    // Every other unit takes its own copies of the domain resets at its top.
    // The register decode and the demodulator take theirs here.
    wire rst_fabric;
    wire rst_demod;

    reset_local fabric_reset (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_fabric));
    reset_local demod_reset (.clk(clk_solver), .rst_in(rst_solver), .rst_out(rst_demod));

    // HOST LINK
    wire        host_req;
    wire        host_write;
    wire [15:0] host_addr;
    wire [31:0] host_wdata;
    wire [31:0] host_rdata;
    wire        host_ack;
    wire        host_activity;
    wire        phy_link_up;

    wire        sdram_reg_req;
    wire        sdram_reg_write;
    wire [15:0] sdram_reg_addr;
    wire [31:0] sdram_reg_wdata;
    wire [31:0] sdram_reg_rdata;
    wire        sdram_reg_ack;

    wire        bulk_ready;
    wire        bulk_req;
    wire        bulk_write;
    wire [23:0] bulk_addr;
    wire [9:0]  bulk_len;
    wire        bulk_ack;
    wire        bulk_refuse;
    wire [15:0] bulk_wr_data;
    wire        bulk_wr_take;
    wire        bulk_rd_valid;
    wire [15:0] bulk_rd_data;
    wire        bulk_done;
    wire [15:0] rx_bad_frames;
    wire [15:0] rx_dropped_frames;

    eth_unit eth (
        .clk_eth_rx        (clk_eth_rx),
        .rst_eth_rx        (rst_eth_rx),
        .clk_eth_tx        (clk_eth_tx),
        .clk_eth_tx90      (clk_eth_tx90),
        .rst_eth_tx        (rst_eth_tx),
        .rst_phy           (rst_phy),
        .eth_rx_ctl        (eth_rx_ctl),
        .eth_rxd           (eth_rxd),
        .eth_txc           (eth_txc),
        .eth_tx_ctl        (eth_tx_ctl),
        .eth_txd           (eth_txd),
        .eth_mdc           (eth_mdc),
        .eth_mdio          (eth_mdio),
        .eth_rst_n         (eth_rst_n),
        .clk_solver        (clk_solver),
        .rst_solver        (rst_solver),
        .reg_req           (host_req),
        .reg_write         (host_write),
        .reg_addr          (host_addr),
        .reg_wdata         (host_wdata),
        .reg_rdata         (host_rdata),
        .reg_ack           (host_ack),
        .host_activity     (host_activity),
        .phy_link_up       (phy_link_up),
        .clk_sdram         (clk_sdram),
        .rst_sdram         (rst_sdram),
        .sdram_reg_req     (sdram_reg_req),
        .sdram_reg_write   (sdram_reg_write),
        .sdram_reg_addr    (sdram_reg_addr),
        .sdram_reg_wdata   (sdram_reg_wdata),
        .sdram_reg_rdata   (sdram_reg_rdata),
        .sdram_reg_ack     (sdram_reg_ack),
        .bulk_ready        (bulk_ready),
        .bulk_req          (bulk_req),
        .bulk_write        (bulk_write),
        .bulk_addr         (bulk_addr),
        .bulk_len          (bulk_len),
        .bulk_ack          (bulk_ack),
        .bulk_refuse       (bulk_refuse),
        .bulk_wr_data      (bulk_wr_data),
        .bulk_wr_take      (bulk_wr_take),
        .bulk_rd_valid     (bulk_rd_valid),
        .bulk_rd_data      (bulk_rd_data),
        .bulk_done         (bulk_done),
        .rx_bad_frames     (rx_bad_frames),
        .rx_dropped_frames (rx_dropped_frames)
    );

    // REGISTER DECODE
    // One copy of the bus per unit. The solver core serves blocks 0x0, 0x1
    // and 0x3, the engines 0x4 to 0x7, and block 0xC is the SDRAM session's.
    localparam UNITS         = 7;
    localparam UNIT_SOLVER   = 0;
    localparam UNIT_ENGINES  = 1;
    localparam UNIT_OUT0     = 2;
    localparam UNIT_OUT1     = 3;
    localparam UNIT_DEMOD    = 4;
    localparam UNIT_CAPTURE  = 5;
    localparam UNIT_RESET    = 6;

    wire [UNITS-1:0]    unit_req;
    wire [UNITS-1:0]    unit_write;
    wire [16*UNITS-1:0] unit_addr;
    wire [32*UNITS-1:0] unit_wdata;
    wire [31:0]  solver_rdata,  engine_rdata,  out0_rdata, out1_rdata, demod_rdata, capture_rdata, reset_rdata;
    wire         solver_ack,    engine_ack,    out0_ack,   out1_ack,   demod_ack,   capture_ack,   reset_ack;

    reg_fabric #(
        .UNITS       (UNITS),
        .UNIT_BLOCKS ({16'h8000, 16'h0800, 16'h0400, 16'h0200, 16'h0100, 16'h00F0, 16'h000B})
    ) fabric (
        .clk        (clk_solver),
        .rst        (rst_fabric),
        .reg_req    (host_req),
        .reg_write  (host_write),
        .reg_addr   (host_addr),
        .reg_wdata  (host_wdata),
        .reg_rdata  (host_rdata),
        .reg_ack    (host_ack),
        .unit_req   (unit_req),
        .unit_write (unit_write),
        .unit_addr  (unit_addr),
        .unit_wdata (unit_wdata),
        .unit_rdata ({reset_rdata, capture_rdata, demod_rdata, out1_rdata, out0_rdata, engine_rdata, solver_rdata}),
        .unit_ack   ({reset_ack, capture_ack, demod_ack, out1_ack, out0_ack, engine_ack, solver_ack})
    );

    reset_control reset_control (
        .clk           (clk_solver),
        .rst_power     (rst_power_solver),
        .reg_req       (unit_req[UNIT_RESET]),
        .reg_write     (unit_write[UNIT_RESET]),
        .reg_addr      (unit_addr[16*UNIT_RESET +: 16]),
        .reg_wdata     (unit_wdata[32*UNIT_RESET +: 32]),
        .reg_rdata     (reset_rdata),
        .reg_ack       (reset_ack),
        .reset_request (reset_request)
    );

    // SOLVER CORE
    wire        step_tick;
    wire [10:0] step_cycle;
    wire [31:0] step_number;
    wire        step_wait;
    wire [31:0] phase_step;
    wire [31:0] phase_sample;
    wire        engine_overrun;
    wire        engine_at_end;
    wire [31:0] pole_zero;
    wire [31:0] breaker_state;
    wire [5:0]  active_slot;
    wire [5:0]  arcing_set;
    wire [15:0] fault_flags;
    wire [15:0] breaker_events;
    wire [15:0] late_zero_count;
    wire        case_running;
    wire [31:0] step_phase;
    wire        sample_strobe;
    wire [4:0]  sample_index;
    wire        load_error;
    wire        library_valid;

    wire        pinj_rd;
    wire [6:0]  pinj_addr;
    wire [63:0] pinj_data0, pinj_data1, pinj_data2, pinj_data3;

    wire        dut_we;
    wire [3:0]  dut_channel;
    wire [63:0] dut_current;

    wire        coef_we;
    wire [3:0]  coef_lane;
    wire [10:0] coef_addr;
    wire [35:0] coef_data;
    wire        pm_we;
    wire [10:0] pm_addr;
    wire [35:0] pm_data;

    wire        load_req;
    wire [5:0]  load_slot;
    wire [3:0]  load_poleset;
    wire        load_abort;
    wire        load_busy;
    wire        load_done;
    wire        standby_valid;
    wire [5:0]  standby_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        bank_flip;              // the loader takes bank_flipped
    /* verilator lint_on UNUSEDSIGNAL */
    wire        bank_flipped;

    wire        vbus_valid;
    wire [6:0]  vbus_node;
    wire [35:0] vbus_v0;
    wire [35:0] vbus_v1;
    wire        ibus_valid;
    wire [7:0]  ibus_index;
    wire [35:0] ibus_data;

    wire        rx_link_up;
    wire [1:0]  hb_ok;
    wire        fault_latched;
    wire        outputs_safe;

    solver_core solver (
        .clk           (clk_solver),
        .rst           (rst_solver),
        .pps           (pps),
        .din           (din),
        .dout          (dout),
        .step_tick     (step_tick),
        .step_cycle    (step_cycle),
        .step_number   (step_number),
        .step_phase    (step_phase),
        .step_wait     (step_wait),
        .phase_step    (phase_step),
        .phase_sample  (phase_sample),
        .sample_strobe (sample_strobe),
        .sample_index  (sample_index),
        .engine_done   ({4{engine_at_end}}),
        .pinj_rd       (pinj_rd),
        .pinj_addr     (pinj_addr),
        .pinj_data0    (pinj_data0),
        .pinj_data1    (pinj_data1),
        .pinj_data2    (pinj_data2),
        .pinj_data3    (pinj_data3),
        .dut_we        (dut_we),
        .dut_channel   (dut_channel),
        .dut_current   (dut_current),
        .coef_we       (coef_we),
        .coef_lane     (coef_lane),
        .coef_addr     (coef_addr),
        .coef_data     (coef_data),
        .pm_we         (pm_we),
        .pm_addr       (pm_addr),
        .pm_data       (pm_data),
        .load_req      (load_req),
        .load_slot     (load_slot),
        .load_poleset  (load_poleset),
        .load_abort    (load_abort),
        .load_busy     (load_busy),
        .load_done     (load_done),
        .load_error    (load_error),
        .standby_valid (standby_valid),
        .standby_slot  (standby_slot),
        .bank_flip     (bank_flip),
        .bank_flipped  (bank_flipped),
        .vbus_valid    (vbus_valid),
        .vbus_node     (vbus_node),
        .vbus_v0       (vbus_v0),
        .vbus_v1       (vbus_v1),
        .rx_link_up    (rx_link_up),
        .hb_ok         (hb_ok),
        .phy_link_up   (phy_link_up),
        .host_activity (host_activity),
        .pll_locked    (pll_sys_lock & pll_eth_lock),
        .fault_latched (fault_latched),
        .outputs_safe  (outputs_safe),
        .pole_zero       (pole_zero),
        .breaker_state   (breaker_state),
        .active_slot     (active_slot),
        .arcing_set      (arcing_set),
        .fault_flags     (fault_flags),
        .breaker_events  (breaker_events),
        .late_zero_count (late_zero_count),
        .case_running    (case_running),
        .reg_req       (unit_req[UNIT_SOLVER]),
        .reg_write     (unit_write[UNIT_SOLVER]),
        .reg_addr      (unit_addr[16*UNIT_SOLVER +: 16]),
        .reg_wdata     (unit_wdata[32*UNIT_SOLVER +: 32]),
        .reg_rdata     (solver_rdata),
        .reg_ack       (solver_ack)
    );

    // MACHINE ENGINES
    engine_array engines (
        .clk        (clk_solver),
        .rst        (rst_solver),
        .step_tick  (step_tick),
        .step_cycle (step_cycle),
        .step_wait  (step_wait),
        .vbus_valid (vbus_valid),
        .vbus_node  (vbus_node),
        .vbus_v0    (vbus_v0),
        .vbus_v1    (vbus_v1),
        .pinj_rd    (pinj_rd),
        .pinj_addr  (pinj_addr),
        .pinj_data0 (pinj_data0),
        .pinj_data1 (pinj_data1),
        .pinj_data2 (pinj_data2),
        .pinj_data3 (pinj_data3),
        .ibus_valid (ibus_valid),
        .ibus_index (ibus_index),
        .ibus_data  (ibus_data),
        .reg_req    (unit_req[UNIT_ENGINES]),
        .reg_write  (unit_write[UNIT_ENGINES]),
        .reg_addr   (unit_addr[16*UNIT_ENGINES +: 16]),
        .reg_wdata  (unit_wdata[32*UNIT_ENGINES +: 32]),
        .reg_rdata  (engine_rdata),
        .reg_ack    (engine_ack),
        .overrun    (engine_overrun),
        .pole_zero  (pole_zero),
        .at_end     (engine_at_end)
    );

    // SDRAM, LOADER AND CAPTURE
    sdram_subsystem sdram (
        .clk_sdram       (clk_sdram),
        .clk_sdram_phase (clk_sdram_phase),
        .rst_sdram       (rst_sdram),
        .clk_solver      (clk_solver),
        .rst_solver      (rst_solver),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq),
        .step_tick       (step_tick),
        .step_number     (step_number),
        .vbus_valid      (vbus_valid),
        .vbus_node       (vbus_node),
        .vbus_v0         (vbus_v0),
        .vbus_v1         (vbus_v1),
        .breaker_state   (breaker_state),
        .active_slot     (active_slot),
        .arcing_set      (arcing_set),
        .fault_flags     (fault_flags),
        .breaker_events  (breaker_events),
        .late_zero_count (late_zero_count),
        .case_running    (case_running),
        .cap_reg_req     (unit_req[UNIT_CAPTURE]),
        .cap_reg_write   (unit_write[UNIT_CAPTURE]),
        .cap_reg_addr    (unit_addr[16*UNIT_CAPTURE +: 16]),
        .cap_reg_wdata   (unit_wdata[32*UNIT_CAPTURE +: 32]),
        .cap_reg_rdata   (capture_rdata),
        .cap_reg_ack     (capture_ack),
        .load_req        (load_req),
        .load_slot       (load_slot),
        .load_poleset    (load_poleset),
        .load_abort      (load_abort),
        .load_busy       (load_busy),
        .load_done       (load_done),
        .load_error      (load_error),
        .standby_valid   (standby_valid),
        .standby_slot    (standby_slot),
        .bank_flipped    (bank_flipped),
        .library_valid   (library_valid),
        .coef_we         (coef_we),
        .coef_lane       (coef_lane),
        .coef_addr       (coef_addr),
        .coef_data       (coef_data),
        .pm_we           (pm_we),
        .pm_addr         (pm_addr),
        .pm_data         (pm_data),
        .bulk_ready      (bulk_ready),
        .bulk_req        (bulk_req),
        .bulk_write      (bulk_write),
        .bulk_addr       (bulk_addr),
        .bulk_len        (bulk_len),
        .bulk_ack        (bulk_ack),
        .bulk_refuse     (bulk_refuse),
        .bulk_wr_data    (bulk_wr_data),
        .bulk_wr_take    (bulk_wr_take),
        .bulk_rd_valid   (bulk_rd_valid),
        .bulk_rd_data    (bulk_rd_data),
        .bulk_done       (bulk_done),
        .reg_req         (sdram_reg_req),
        .reg_write       (sdram_reg_write),
        .reg_addr        (sdram_reg_addr),
        .reg_wdata       (sdram_reg_wdata),
        .reg_rdata       (sdram_reg_rdata),
        .reg_ack         (sdram_reg_ack)
    );

    // OUTPUT STAGES AND LINKS
    wire        out0_sample_we, out1_sample_we;
    wire [19:0] out0_sample_data, out1_sample_data;
    wire        out0_sample_full, out1_sample_full;
    wire        out0_frame_request, out1_frame_request;

    io_out_stage #(.BLOCK(4'h8)) out_stage0 (
        .clk           (clk_solver),
        .rst           (rst_solver),
        .step_number   (step_number),
        .step_cycle    (step_cycle),
        .phase_step    (phase_step),
        .phase_sample  (phase_sample),
        .vbus_valid    (vbus_valid),
        .vbus_node     (vbus_node),
        .vbus_v0       (vbus_v0),
        .vbus_v1       (vbus_v1),
        .ibus_valid    (ibus_valid),
        .ibus_index    (ibus_index),
        .ibus_data     (ibus_data),
        .frame_request (out0_frame_request),
        .sample_we     (out0_sample_we),
        .sample_data   (out0_sample_data),
        .sample_full   (out0_sample_full),
        .reg_req       (unit_req[UNIT_OUT0]),
        .reg_write     (unit_write[UNIT_OUT0]),
        .reg_addr      (unit_addr[16*UNIT_OUT0 +: 16]),
        .reg_wdata     (unit_wdata[32*UNIT_OUT0 +: 32]),
        .reg_rdata     (out0_rdata),
        .reg_ack       (out0_ack)
    );

    io_out_stage #(.BLOCK(4'h9)) out_stage1 (
        .clk           (clk_solver),
        .rst           (rst_solver),
        .step_number   (step_number),
        .step_cycle    (step_cycle),
        .phase_step    (phase_step),
        .phase_sample  (phase_sample),
        .vbus_valid    (vbus_valid),
        .vbus_node     (vbus_node),
        .vbus_v0       (vbus_v0),
        .vbus_v1       (vbus_v1),
        .ibus_valid    (ibus_valid),
        .ibus_index    (ibus_index),
        .ibus_data     (ibus_data),
        .frame_request (out1_frame_request),
        .sample_we     (out1_sample_we),
        .sample_data   (out1_sample_data),
        .sample_full   (out1_sample_full),
        .reg_req       (unit_req[UNIT_OUT1]),
        .reg_write     (unit_write[UNIT_OUT1]),
        .reg_addr      (unit_addr[16*UNIT_OUT1 +: 16]),
        .reg_wdata     (unit_wdata[32*UNIT_OUT1 +: 32]),
        .reg_rdata     (out1_rdata),
        .reg_ack       (out1_ack)
    );

    link_tx out_link0 (
        .sclk_tx       (sclk_tx),
        .eclk_tx       (eclk_tx),
        .rst_tx        (rst_sclk_tx),
        .clk_solver    (clk_solver),
        .rst_solver    (rst_solver),
        .sample_we     (out0_sample_we),
        .sample_data   (out0_sample_data),
        .sample_full   (out0_sample_full),
        .frame_request (out0_frame_request),
        .fault_latched (outputs_safe),
        .aout_clk      (aout0_clk),
        .aout_d        (aout0_d)
    );

    link_tx out_link1 (
        .sclk_tx       (sclk_tx),
        .eclk_tx       (eclk_tx),
        .rst_tx        (rst_sclk_tx),
        .clk_solver    (clk_solver),
        .rst_solver    (rst_solver),
        .sample_we     (out1_sample_we),
        .sample_data   (out1_sample_data),
        .sample_full   (out1_sample_full),
        .frame_request (out1_frame_request),
        .fault_latched (outputs_safe),
        .aout_clk      (aout1_clk),
        .aout_d        (aout1_d)
    );

    link_heartbeat heartbeats (
        .clk   (clk_solver),
        .rst   (rst_solver),
        .hb_in ({aout1_hb, aout0_hb}),
        .hb_ok (hb_ok)
    );

    // INPUT LINK AND DEMODULATOR
    wire        in_sample_empty;
    wire [19:0] in_sample_data;
    wire        in_sample_read;

    link_rx in_link (
        .ain_clk      (ain_clk),
        .ain_d        (ain_d),
        .rst_rx       (rst_rx),
        .clk_solver   (clk_solver),
        .rst_solver   (rst_solver),
        .sample_empty (in_sample_empty),
        .sample_data  (in_sample_data),
        .sample_read  (in_sample_read),
        .rx_link_up   (rx_link_up)
    );

    io_demod #(.BLOCK(4'hA)) demod (
        .clk          (clk_solver),
        .rst          (rst_demod),
        .step_number  (step_number),
        .step_cycle   (step_cycle),
        .phase_step   (phase_step),
        .phase_sample (phase_sample),
        .sample_empty (in_sample_empty),
        .sample_data  (in_sample_data),
        .sample_read  (in_sample_read),
        .dut_we       (dut_we),
        .dut_channel  (dut_channel),
        .dut_current  (dut_current),
        .reg_req      (unit_req[UNIT_DEMOD]),
        .reg_write    (unit_write[UNIT_DEMOD]),
        .reg_addr     (unit_addr[16*UNIT_DEMOD +: 16]),
        .reg_wdata    (unit_wdata[32*UNIT_DEMOD +: 32]),
        .reg_rdata    (demod_rdata),
        .reg_ack      (demod_ack)
    );

    // STATUS NOT YET CONSUMED
    /* verilator lint_off UNUSED */
    wire unused = &{1'b0, rx_bad_frames, rx_dropped_frames, step_phase, sample_strobe,
                    sample_index, library_valid, engine_overrun, fault_latched};
    /* verilator lint_on UNUSED */

endmodule
