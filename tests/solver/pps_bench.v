// PPS path of the solver core, from the pin synchronizer to the step scheduler.
module pps_bench (
    input             clk,
    // The synchronizer clears asynchronously and the scheduler synchronously.
    /* verilator lint_off SYNCASYNCNET */
    input             rst,
    /* verilator lint_on SYNCASYNCNET */
    input             pps,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output            reg_ack,
    output     [31:0] reg_rdata,

    output            step_tick,
    output     [10:0] step_cycle,
    output     [31:0] step_number
);

    wire pps_sync;
    cdc_sync2 #(.WIDTH(1)) pps_synchronizer (
        .clk(clk),
        .rst(rst),
        .d  (pps),
        .q  (pps_sync)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    solver_sched sched (
        .clk          (clk),
        .rst          (rst),
        .pps_sync     (pps_sync),
        .engine_done  (4'hF),
        .wait_next    (1'b0),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .run          (),
        .phase_step   (),
        .phase_sample (),
        .step_tick    (step_tick),
        .tick_next    (),
        .step_cycle   (step_cycle),
        .step_number  (step_number),
        .step_phase   (),
        .step_wait    (),
        .sample_strobe(),
        .sample_index (),
        .overrun      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
