// Solver-domain core joining the lanes, scheduler, breaker logic and supervisor.
module solver_core #(
    parameter LANES      = 12,
    parameter NODES      = 120,
    parameter PPS_PERIOD = 75000000,
    parameter PPS_WINDOW = 7500
) (
    input             clk,
    input             rst,

    input             pps,
    input      [31:0] din,
    output     [31:0] dout,

    output            step_tick,
    output     [10:0] step_cycle,
    output     [31:0] step_number,
    output     [31:0] step_phase,
    output            step_wait,
    output     [31:0] phase_step,
    output     [31:0] phase_sample,
    output            sample_strobe,
    output     [4:0]  sample_index,
    input      [3:0]  engine_done,

    output            pinj_rd,
    output     [6:0]  pinj_addr,
    input      [63:0] pinj_data0,
    input      [63:0] pinj_data1,
    input      [63:0] pinj_data2,
    input      [63:0] pinj_data3,

    input             dut_we,
    input      [3:0]  dut_channel,
    input      [63:0] dut_current,

    input             coef_we,
    input      [3:0]  coef_lane,
    input      [10:0] coef_addr,
    input      [35:0] coef_data,
    input             pm_we,
    input      [10:0] pm_addr,
    input      [35:0] pm_data,

    output            load_req,
    output     [5:0]  load_slot,
    output     [3:0]  load_poleset,
    output            load_abort,
    input             load_busy,
    input             load_done,
    input             load_error,
    input             standby_valid,
    input      [5:0]  standby_slot,
    output            bank_flip,
    output            bank_flipped,

    output            vbus_valid,
    output     [6:0]  vbus_node,
    output     [35:0] vbus_v0,
    output     [35:0] vbus_v1,

    input             rx_link_up,
    input      [1:0]  hb_ok,
    input             phy_link_up,
    input             host_activity,
    input             pll_locked,
    output            fault_latched,
    output            outputs_safe,

    output     [31:0] pole_zero,
    output     [31:0] breaker_state,
    output     [5:0]  active_slot,
    output     [5:0]  arcing_set,
    output     [15:0] fault_flags,
    output     [15:0] breaker_events,
    output     [15:0] late_zero_count,
    output            case_running,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output     [31:0] reg_rdata,
    output            reg_ack
);

    // RESETS
    // Each block takes its own copy of the domain reset. The datapath takes
    // the domain reset itself and copies it for each of its blocks.
    wire rst_sched;
    wire rst_breaker;
    wire rst_supervisor;
    wire rst_dio;

    reset_local sched_reset (.clk(clk), .rst_in(rst), .rst_out(rst_sched));
    reset_local breaker_reset (.clk(clk), .rst_in(rst), .rst_out(rst_breaker));
    reset_local supervisor_reset (.clk(clk), .rst_in(rst), .rst_out(rst_supervisor));
    reset_local dio_reset (.clk(clk), .rst_in(rst), .rst_out(rst_dio));

    // PPS
    wire pps_sync;
    cdc_sync2 #(.WIDTH(1)) pps_synchronizer (
        .clk(clk),
        .rst(rst_sched),
        .d  (pps),
        .q  (pps_sync)
    );

    // BUS COPIES
    // The scheduler, supervisor and breaker logic sit in the most congested
    // part of the core, so each decodes its own registered copy of the bus
    // and answers a cycle later. flow/synth.sh keeps the copies apart. The
    // scheduler's and breaker's copies take the write after the shift
    // refusal below, so the refusal and the register see the same RUN.
    reg [49:0] sched_bus, supervisor_bus, breaker_bus;   // request, write, address, data
    wire       unit_write;
    always @(posedge clk) begin
        sched_bus      <= {reg_req && !rst_sched, unit_write, reg_addr, reg_wdata};
        supervisor_bus <= {reg_req && !rst_supervisor, reg_write, reg_addr, reg_wdata};
        breaker_bus    <= {reg_req && !rst_breaker, unit_write, reg_addr, reg_wdata};
    end

    // SCHEDULER
    wire        sched_ack, overrun, run, tick_next;
    wire        initial_wait, wait_next;
    wire [31:0] sched_rdata;
    solver_sched #(
        .LANES (LANES),
        .NODES (NODES),
        .PERIOD(PPS_PERIOD),
        .WINDOW(PPS_WINDOW)
    ) sched (
        .clk          (clk),
        .rst          (rst_sched),
        .pps_sync     (pps_sync),
        .engine_done  (engine_done),
        .wait_next    (wait_next),
        .reg_req      (sched_bus[49]),
        .reg_write    (sched_bus[48]),
        .reg_addr     (sched_bus[47:32]),
        .reg_wdata    (sched_bus[31:0]),
        .reg_ack      (sched_ack),
        .reg_rdata    (sched_rdata),
        .run          (run),
        .phase_step   (phase_step),
        .phase_sample (phase_sample),
        .step_tick    (step_tick),
        .tick_next    (tick_next),
        .step_cycle   (step_cycle),
        .step_number  (step_number),
        .step_phase   (step_phase),
        .step_wait    (step_wait),
        .sample_strobe(sample_strobe),
        .sample_index (sample_index),
        .overrun      (overrun)
    );

    // SHIFT WRITES WHILE RUNNING
    // SOLVE_SHIFT and PORT_SHIFT feed the rounders' copies without a
    // handshake, and step_phase, the compensation unit's theta_(n+1) and the
    // I/O units' phase copies equal n * PHASE_STEP only while PHASE_STEP
    // holds from step 0. A write to any of the three while RUN is set is
    // therefore passed on as a read. It is acknowledged as usual, the
    // register keeps its value and the refusal is recorded in SHIFT_REFUSED
    // (0x3002), which a write clears bit by bit.
    wire       solve_shift_hit = reg_req && reg_write && reg_addr == 16'h3000;
    wire       port_shift_hit  = reg_req && reg_write && reg_addr == 16'h1003;
    wire       phase_step_hit  = reg_req && reg_write && reg_addr == 16'h0008;
    wire       shift_refused   = run && (solve_shift_hit || port_shift_hit || phase_step_hit);
    assign     unit_write      = reg_write && !shift_refused;
    reg  [2:0] refused;
    reg  [2:0] refused_rdata;
    always @(posedge clk) begin
        if (rst_sched) begin
            refused       <= 3'b000;
            refused_rdata <= 3'b000;
        end else begin
            if (reg_req && reg_write && reg_addr == 16'h3002)
                refused <= refused & ~reg_wdata[2:0];
            else if (run)
                refused <= refused | {phase_step_hit, port_shift_hit, solve_shift_hit};
            refused_rdata <= (reg_req && !reg_write && reg_addr == 16'h3002) ? refused : 3'b000;
        end
    end

    // BREAKER LOGIC
    wire [31:0] din_level;
    wire [5:0]  arc_mask;
    wire [5:0]  arc_set;
    wire [83:0] pole_nodes;
    wire [11:0] pole_tails;
    wire [5:0]  port_shift;
    wire        pole_valid;
    wire [5:0]  pole_negative;
    wire [5:0]  tail_start, tail_running, tail_ended;
    wire        tail_clear;
    wire        config_fault;
    wire        breaker_ack;
    wire [31:0] breaker_rdata;
    solver_breaker breaker (
        .clk           (clk),
        .rst           (rst_breaker),
        .run           (run),
        .step_tick     (step_tick),
        .step_cycle    (step_cycle),
        .step_number   (step_number),
        .din_level     (din_level),
        .load_req      (load_req),
        .load_slot     (load_slot),
        .load_poleset  (load_poleset),
        .load_abort    (load_abort),
        .load_busy     (load_busy),
        .load_done     (load_done),
        .standby_valid (standby_valid),
        .standby_slot  (standby_slot),
        .bank_flip     (bank_flip),
        .bank_flipped  (bank_flipped),
        .arc_mask      (arc_mask),
        .arc_set       (arc_set),
        .pole_nodes    (pole_nodes),
        .pole_tails    (pole_tails),
        .port_shift    (port_shift),
        .pole_valid    (pole_valid),
        .pole_negative (pole_negative),
        .pole_zero     (pole_zero),
        .tail_start    (tail_start),
        .tail_clear    (tail_clear),
        .tail_running  (tail_running),
        .tail_ended    (tail_ended),
        .breaker_state (breaker_state),
        .active_slot   (active_slot),
        .arcing_set    (arcing_set),
        .breaker_events(breaker_events),
        .late_zero_count(late_zero_count),
        .case_running  (case_running),
        .initial_wait  (initial_wait),
        .wait_next     (wait_next),
        .config_fault  (config_fault),
        .reg_req       (breaker_bus[49]),
        .reg_write     (breaker_bus[48]),
        .reg_addr      (breaker_bus[47:32]),
        .reg_wdata     (breaker_bus[31:0]),
        .reg_ack       (breaker_ack),
        .reg_rdata     (breaker_rdata)
    );

    // SOLVE
    // A zero pole current counts as positive, so the datapath's zero flags
    // are left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  pole_flat;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        datapath_ack;
    wire [31:0] datapath_rdata;
    solver_datapath #(.LANES(LANES), .NODES(NODES)) datapath (
        .clk          (clk),
        .rst          (rst),
        .step_tick    (step_tick),
        .tick_next    (tick_next),
        .step_cycle   (step_cycle),
        .phase_index  (step_phase[31:20]),
        .step_phase   (step_phase),
        .phase_step   (phase_step),
        .bank_flip    (bank_flip),
        .pinj_rd      (pinj_rd),
        .pinj_addr    (pinj_addr),
        .pinj_data0   (pinj_data0),
        .pinj_data1   (pinj_data1),
        .pinj_data2   (pinj_data2),
        .pinj_data3   (pinj_data3),
        .dut_we       (dut_we),
        .dut_channel  (dut_channel),
        .dut_current  (dut_current),
        .coef_we      (coef_we),
        .coef_lane    (coef_lane),
        .coef_addr    (coef_addr),
        .coef_data    (coef_data),
        .pm_we        (pm_we),
        .pm_addr      (pm_addr),
        .pm_data      (pm_data),
        .arc_mask     (arc_mask),
        .arc_set      (arc_set),
        .pole_nodes   (pole_nodes),
        .port_shift   (port_shift),
        .pole_valid   (pole_valid),
        .pole_negative(pole_negative),
        .pole_zero    (pole_flat),
        .pole_tails   (pole_tails),
        .tail_start   (tail_start),
        .tail_clear   (tail_clear),
        .tail_running (tail_running),
        .tail_ended   (tail_ended),
        .reg_req      (reg_req),
        .reg_write    (unit_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (datapath_ack),
        .reg_rdata    (datapath_rdata),
        .vbus_valid   (vbus_valid),
        .vbus_node    (vbus_node),
        .vbus_v0      (vbus_v0),
        .vbus_v1      (vbus_v1)
    );

    // SUPERVISOR AND DIGITAL LINES
    wire        supervisor_ack, dio_ack;
    wire [31:0] supervisor_rdata, dio_rdata;
    solver_supervisor supervisor (
        .clk          (clk),
        .rst          (rst_supervisor),
        .rx_link_up   (rx_link_up),
        .hb_ok        (hb_ok),
        .phy_link_up  (phy_link_up),
        .host_activity(host_activity),
        .pll_locked   (pll_locked),
        .overrun      (overrun),
        .config_fault (config_fault || load_error),
        .initial_wait (initial_wait),
        .reg_req      (supervisor_bus[49]),
        .reg_write    (supervisor_bus[48]),
        .reg_addr     (supervisor_bus[47:32]),
        .reg_wdata    (supervisor_bus[31:0]),
        .reg_ack      (supervisor_ack),
        .reg_rdata    (supervisor_rdata),
        .fault_latched(fault_latched),
        .outputs_safe (outputs_safe),
        .fault_flags  (fault_flags)
    );

    solver_dio dio (
        .clk          (clk),
        .rst          (rst_dio),
        .din          (din),
        .dout         (dout),
        .fault_latched(outputs_safe),
        .contacts_closed(breaker_state[15:0]),
        .din_level    (din_level),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (dio_ack),
        .reg_rdata    (dio_rdata)
    );

    // REGISTER REPLIES
    // Each block answers only its own addresses and returns zero otherwise.
    assign reg_ack   = sched_ack | breaker_ack | datapath_ack | supervisor_ack | dio_ack;
    assign reg_rdata = sched_rdata | breaker_rdata | datapath_rdata | supervisor_rdata | dio_rdata |
                       {29'd0, refused_rdata};

endmodule
