// Closes every SDRAM bank with PRECHARGE ALL when the domain enters reset, before the pins go quiet.
module sdram_row_guard #(
    parameter PRECHARGE_STEP = 4,      // reset seen to PRECHARGE ALL decision, cycles
    parameter LAST_STEP      = 6       // reset seen to the end of the hold, cycles
) (
    input         clk,
    // The domain reset clears other blocks asynchronously and is only sampled here.
    /* verilator lint_off SYNCASYNCNET */
    input         rst,
    /* verilator lint_on SYNCASYNCNET */
    input         powered,             // controller past its power-up wait

    // controller side
    input         ctrl_cke,
    input  [3:0]  ctrl_cmd,
    input  [12:0] ctrl_a,

    // pad side
    output        pad_cke,
    output [3:0]  pad_cmd,
    output [12:0] pad_a,
    output        held,                // keeps the controller in reset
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
    initial quiet = 1'b1;
    /* verilator lint_on PROCASSINIT */

    // SEQUENCE
    // The controller's reset copy stops it without a clock edge, so its last
    // command reaches the pins no later than the edge on which seen[0] first
    // takes the reset. PRECHARGE ALL follows on the seventh edge after that,
    // which covers tRAS, tWR and tRFC, and CKE falls three edges after it,
    // which covers tRP.
    wire start = seen[1] & armed & ~running;
    wire done  = progress[LAST_STEP];

    // The controller's flip-flops are unknown in simulation until its reset
    // has been clocked, so powered is taken only while no reset is seen.
    always @(posedge clk) begin
        seen     <= {seen[0], rst};
        armed    <= (powered & ~seen[1]) | (armed & ~done);
        running  <= start | (running & ~done);
        progress <= {progress[LAST_STEP-1:0], start};
        quiet    <= seen[1] & ~armed;
    end

    assign held = (seen[1] & armed) | running;

    // PINS
    // The controller sends NOP with A = 0 in reset, so forcing RAS#, WE# and
    // A10 gives PRECHARGE ALL.
    wire precharge = progress[PRECHARGE_STEP];

    assign pad_cke = ctrl_cke | armed;
    assign pad_cmd = {ctrl_cmd[3], ctrl_cmd[2] & ~precharge, ctrl_cmd[1] | precharge, ctrl_cmd[0] & ~precharge};
    assign pad_a   = {ctrl_a[12:11], ctrl_a[10] | precharge, ctrl_a[9:0]};

endmodule
