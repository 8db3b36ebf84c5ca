// Behavioural 256 Mbit x16 SDR SDRAM with timing checks, burst length 1 only.
`timescale 1ns/1ps

module sdram_model #(
    parameter real T_INIT  = 100000.0,
    parameter real T_RCD   = 20.0,
    parameter real T_RP    = 20.0,
    parameter real T_RAS   = 44.0,
    parameter real T_RAS_MAX = 100000.0,
    parameter real T_RC    = 66.0,
    parameter real T_RFC   = 66.0,
    parameter real T_WR    = 15.0,
    parameter real T_RRD   = 15.0,
    parameter real T_REFI  = 7812.5,
    parameter real T_AC    = 6.0,
    parameter real T_OH    = 3.0,
    parameter real T_HZ    = 6.0,
    parameter real T_IS    = 1.5,
    parameter real T_IH    = 0.8,
    parameter real T_CK_CL2 = 10.0,     // shortest clock period at CAS latency 2
    parameter MEM_BITS     = 22         // words kept; upper address bits fold in
) (
    input         clk,
    input         cke,
    input         cs_n,
    input         ras_n,
    input         cas_n,
    input         we_n,
    input  [1:0]  ba,
    input  [12:0] a,
    input  [1:0]  dqm,
    inout  [15:0] dq
);

    integer errors = 0;
    integer refresh_count = 0;
    integer activate_count = 0;
    integer read_count = 0;
    integer write_count = 0;
    reg     check_enable = 1'b1;

    reg  [15:0] mem [0:(1 << MEM_BITS) - 1];

    // STATE
    reg         initialized = 1'b0;
    reg         lapsed = 1'b0;
    reg         precharged_once = 1'b0;
    integer     init_refreshes = 0;
    reg  [2:0]  cas_latency = 3'd2;
    reg  [3:0]  bank_open = 4'b0000;
    reg  [3:0]  overdue = 4'b0000;
    reg         last_cke = 1'b0;
    reg  [12:0] bank_row [0:3];
    real        t_act  [0:3];
    real        t_pre  [0:3];
    real        t_wr   [0:3];
    real        t_any_act = -1.0e9;
    real        t_ref = -1.0e9;
    real        t_mrs = -1.0e9;
    real        t_ready = 0.0;
    real        t_edge = -1.0e9;
    real        t_prev_edge = -1.0e9;
    real        t_cmd_change = -1.0e9;
    real        t_dq_change = -1.0e9;
    real        t_first_cke = -1.0;
    reg         last_edge_write = 1'b0;
    integer     k;

    initial begin
        for (k = 0; k < 4; k = k + 1) begin
            t_act[k] = -1.0e9;
            t_pre[k] = -1.0e9;
            t_wr[k]  = -1.0e9;
            bank_row[k] = 13'd0;
        end
    end

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0t ns SDRAM MODEL ERROR: %0s", $time, what);
        end
    endtask

    function [MEM_BITS-1:0] fold;
        input [1:0]  f_bank;
        input [12:0] f_row;
        input [8:0]  f_col;
        reg   [23:0] linear;
        begin
            linear = {f_row, f_bank, f_col};
            fold = linear[MEM_BITS-1:0] ^ ({{(MEM_BITS-2){1'b0}}, linear[23:22]} << (MEM_BITS - 2));
        end
    endfunction

    // DATA OUTPUT
    reg  [15:0] dq_value = 16'h0000;
    reg         dq_drive = 1'b0;
    assign dq = dq_drive ? dq_value : 16'hzzzz;

    reg  [3:0]  read_pipe = 4'b0000;
    reg  [15:0] read_data [0:3];

    // INPUT SETUP AND HOLD
    always @(cs_n or ras_n or cas_n or we_n or ba or a or cke) begin
        t_cmd_change = $realtime;
        if (check_enable && t_first_cke >= 0.0 && $realtime - t_edge < T_IH && $realtime > t_edge)
            fail("command or address hold time");
    end

    always @(dq) begin
        if (!dq_drive) begin
            t_dq_change = $realtime;
            if (check_enable && last_edge_write && $realtime - t_edge < T_IH && $realtime > t_edge)
                fail("write data hold time");
        end
    end

    // BUS CONTENTION
    always @(dq or dq_drive or dq_value) begin
        #0.05;
        if (check_enable && dq_drive && dq !== dq_value)
            fail("data bus driven from both ends");
    end

    // COMMANDS
    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};
    real now;
    reg  [15:0] word;

    always @(posedge clk) begin
        now = $realtime;
        t_prev_edge = t_edge;
        t_edge = now;
        if (cke && t_first_cke < 0.0)
            t_first_cke = now;

        if (check_enable && t_first_cke >= 0.0 && now - t_cmd_change < T_IS && t_cmd_change > t_prev_edge)
            fail("command or address setup time");

        if (initialized && cas_latency == 3'd2 && t_prev_edge > 0.0 && now - t_prev_edge < T_CK_CL2 - 0.01)
            fail("clock too fast for CAS latency 2");

        // A controller reset drops CKE and stops refresh, which loses the
        // contents. Refresh is counted again from the next mode register load.
        if (initialized && !cke)
            lapsed = 1'b1;

        if (initialized && !lapsed && check_enable && refresh_count + 8 < $rtoi((now - t_ready) / T_REFI))
            fail("refresh rate below 8,192 per 64 ms");

        // A row must be closed within tRAS(max) whatever CKE does, and
        // power-down is entered only once a precharge or refresh has ended.
        for (k = 0; k < 4; k = k + 1)
            if (bank_open[k] && !overdue[k] && now - t_act[k] > T_RAS_MAX) begin
                fail("row open past tRAS max");
                overdue[k] = 1'b1;
            end
        if (last_cke && !cke) begin
            for (k = 0; k < 4; k = k + 1)
                if (now - t_pre[k] < T_RP - 0.01) fail("power-down entry inside tRP");
            if (now - t_ref < T_RFC - 0.01) fail("power-down entry inside tRFC");
        end
        last_cke = cke;

        // read data pipeline, one slot per clock
        read_pipe = {read_pipe[2:0], 1'b0};
        for (k = 3; k > 0; k = k - 1)
            read_data[k] = read_data[k-1];
        last_edge_write = 1'b0;

        if (cke && !cs_n) begin
            if (ras_n == 1'b0 || cas_n == 1'b0 || we_n == 1'b0) begin
                if (now - t_ref < T_RFC - 0.01)
                    fail("command inside tRFC");
                if (!initialized && command != 4'b0010 && command != 4'b0001 && command != 4'b0000)
                    fail("access before initialization");
                if (t_first_cke < 0.0 || now - t_first_cke < T_INIT)
                    fail("command before the power-up wait");
            end

            case (command)
            4'b0011: begin // ACTIVE
                if (bank_open[ba]) fail("ACTIVE to an open bank");
                if (now - t_pre[ba] < T_RP - 0.01) fail("tRP");
                if (now - t_act[ba] < T_RC - 0.01) fail("tRC");
                if (now - t_any_act < T_RRD - 0.01) fail("tRRD");
                if (now - t_mrs < 2.0 * T_CK_CL2 - 0.01) fail("tMRD");
                bank_open[ba] = 1'b1;
                overdue[ba] = 1'b0;
                bank_row[ba] = a;
                t_act[ba] = now;
                t_any_act = now;
                activate_count = activate_count + 1;
            end
            4'b0101, 4'b0100: begin // READ, WRITE
                if (!bank_open[ba]) fail("READ or WRITE to a closed bank");
                if (now - t_act[ba] < T_RCD - 0.01) fail("tRCD");
                if (a[10]) fail("auto precharge not expected");
                if (we_n) begin
                    read_pipe[0] = 1'b1;
                    read_data[0] = mem[fold(ba, bank_row[ba], a[8:0])];
                    read_count = read_count + 1;
                end else begin
                    if (check_enable && now - t_dq_change < T_IS && t_dq_change > t_prev_edge)
                        fail("write data setup time");
                    word = mem[fold(ba, bank_row[ba], a[8:0])];
                    if (!dqm[0]) word[7:0] = dq[7:0];
                    if (!dqm[1]) word[15:8] = dq[15:8];
                    if (^word === 1'bx) fail("write of unknown data");
                    mem[fold(ba, bank_row[ba], a[8:0])] = word;
                    t_wr[ba] = now;
                    last_edge_write = 1'b1;
                    write_count = write_count + 1;
                end
            end
            4'b0010: begin // PRECHARGE
                for (k = 0; k < 4; k = k + 1) begin
                    if ((a[10] || ba == k) && bank_open[k]) begin
                        if (now - t_act[k] < T_RAS - 0.01) fail("tRAS");
                        if (now - t_wr[k] < T_WR - 0.01) fail("tWR");
                        bank_open[k] = 1'b0;
                        t_pre[k] = now;
                    end else if (a[10] || ba == k) begin
                        t_pre[k] = (t_pre[k] > now - T_RP) ? t_pre[k] : t_pre[k];
                    end
                end
                precharged_once = 1'b1;
            end
            4'b0001: begin // AUTO REFRESH
                if (bank_open != 4'b0000) fail("REFRESH with a bank open");
                for (k = 0; k < 4; k = k + 1)
                    if (now - t_pre[k] < T_RP - 0.01) fail("tRP before REFRESH");
                t_ref = now;
                for (k = 0; k < 4; k = k + 1)
                    t_act[k] = now - T_RC + T_RFC;
                if (!initialized) init_refreshes = init_refreshes + 1;
                else refresh_count = refresh_count + 1;
            end
            4'b0000: begin // LOAD MODE REGISTER
                if (bank_open != 4'b0000) fail("MODE with a bank open");
                if (!precharged_once || init_refreshes < 2) fail("MODE before precharge and two refreshes");
                if (a[2:0] != 3'b000) fail("burst length other than 1");
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3) fail("unsupported CAS latency");
                cas_latency = a[6:4];
                t_mrs = now;
                if (!initialized || lapsed) begin
                    t_ready = now;
                    refresh_count = 0;
                    lapsed = 1'b0;
                end
                initialized = 1'b1;
            end
            default: ;
            endcase
        end

        // drive the word of the read issued CAS latency edges ago
        // Between tOH and tAC the bus carries the inverse of the old word rather
        // than X, so a late capture reads wrong data and a second driver shows.
        if (read_pipe[cas_latency - 1]) begin
            dq_value <= #(T_OH) ~read_data[cas_latency];
            dq_value <= #(T_AC) read_data[cas_latency - 1];
            dq_drive <= #(T_OH) 1'b1;
        end else if (read_pipe[cas_latency]) begin
            dq_value <= #(T_OH) ~read_data[cas_latency];
            dq_drive <= #(T_HZ) 1'b0;
        end
    end

endmodule
