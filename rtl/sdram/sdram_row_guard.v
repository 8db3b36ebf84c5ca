// Closes every SDRAM bank with PRECHARGE ALL when the domain enters reset, before the pins go quiet.
module sdram_row_guard #(
    parameter PRECHARGE_STEP = 7,      // sequence start to PRECHARGE ALL decision, cycles
    parameter LAST_STEP      = 9       // sequence start to the end of the hold, cycles
) (
    input         clk,
    // The domain reset is only sampled here, never used as a reset.
    /* verilator lint_off SYNCASYNCNET */
    input         rst,
    /* verilator lint_on SYNCASYNCNET */
    input         powered,             // controller past its power-up wait

    // controller side
    input         ctrl_cke,
    input  [3:0]  ctrl_cmd,
    input  [12:0] ctrl_a,
    output reg    ctrl_reset,          // the controller's reset copy

    // pad side
    output        pad_cke,
    output [3:0]  pad_cmd,
    output [12:0] pad_a,
    output reg    quiet                // resets the pad registers
);

    // The guard must act on every domain reset, including one from a PLL lock
    // loss, so no reset reaches it. Its registers start from their initial
    // values at configuration, like the reset synchronizers.
    /* verilator lint_off PROCASSINIT */
    reg  [1:0]         seen = 2'b11;
    reg                armed = 1'b0;   // the SDRAM may hold an open row
    reg                running = 1'b0;
    reg  [LAST_STEP:0] progress = {(LAST_STEP + 1){1'b0}};
    initial ctrl_reset = 1'b1;
    initial quiet = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // SEQUENCE
    // The controller's reset copy is set from the synchronized reset on a
    // clock edge, so its command, CKE and powered flops clear together and
    // well before the next edge. Its last command reaches the pins on the
    // edge that sets the copy. PRECHARGE ALL follows on the eighth edge after
    // that, which covers tRAS, tWR and tRFC with a cycle to spare, and CKE
    // falls three edges after it, which covers tRP.
    wire start = seen[1] & ~ctrl_reset;
    wire done  = progress[LAST_STEP];

    // armed takes powered only while the controller runs, which is also when
    // its flops are known in simulation.
    always @(posedge clk) begin
        seen       <= {seen[0], rst};
        ctrl_reset <= seen[1] | running;
        armed      <= (powered & ~ctrl_reset) | (armed & ~done);
        running    <= start | (running & ~done);
        progress   <= {progress[LAST_STEP-1:0], start};
        quiet      <= ctrl_reset & ~armed;
    end

    // PINS
    // The controller sends NOP with A = 0 in reset, so forcing RAS#, WE# and
    // A10 gives PRECHARGE ALL.
    wire precharge = progress[PRECHARGE_STEP] & armed;

    assign pad_cke = ctrl_cke | armed;
    assign pad_cmd = {ctrl_cmd[3], ctrl_cmd[2] & ~precharge, ctrl_cmd[1] | precharge, ctrl_cmd[0] & ~precharge};
    assign pad_a   = {ctrl_a[12:11], ctrl_a[10] | precharge, ctrl_a[9:0]};

endmodule
