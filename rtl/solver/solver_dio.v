// Debounced digital inputs and safe-state digital outputs.
module solver_dio (
    input             clk,
    // The common synchronizer clears asynchronously and this unit synchronously.
    /* verilator lint_off SYNCASYNCNET */
    input             rst,
    /* verilator lint_on SYNCASYNCNET */

    input      [31:0] din,
    output reg [31:0] dout,
    input             fault_latched,
    input      [15:0] contacts_closed,  // taken at each tick
    output     [31:0] din_level,

    input             reg_req,
    input             reg_write,
    input      [15:0] reg_addr,
    input      [31:0] reg_wdata,
    output reg        reg_ack,
    output reg [31:0] reg_rdata
);

    // SYNCHRONIZER
    wire [31:0] din_sync;
    cdc_sync2 #(.WIDTH(32)) input_synchronizer (
        .clk(clk),
        .rst(rst),
        .d  (din),
        .q  (din_sync)
    );

    // SAMPLE TICK
    reg [15:0] debounce;
    reg [6:0]  prescale;
    reg [15:0] interval;
    reg        sample;
    always @(posedge clk) begin
        if (rst) begin
            prescale <= 7'd0;
            interval <= 16'd0;
            sample   <= 1'b0;
        end else begin
            sample <= 1'b0;
            prescale <= (prescale == 7'd74) ? 7'd0 : prescale + 7'd1;
            if (prescale == 7'd74) begin
                if (interval + 16'd1 >= debounce) begin
                    interval <= 16'd0;
                    sample   <= 1'b1;
                end else begin
                    interval <= interval + 16'd1;
                end
            end
        end
    end

    // DEBOUNCE
    // A line takes a new level at the fourth consecutive sample that differs
    // from its present level.
    reg [31:0] level;
    reg [1:0]  differ [0:31];
    integer i;
    always @(posedge clk) begin
        if (rst) begin
            level <= 32'd0;
            for (i = 0; i < 32; i = i + 1)
                differ[i] <= 2'd0;
        end else if (sample) begin
            for (i = 0; i < 32; i = i + 1) begin
                if (din_sync[i] == level[i]) begin
                    differ[i] <= 2'd0;
                end else if (differ[i] == 2'd3) begin
                    differ[i] <= 2'd0;
                    level[i]  <= din_sync[i];
                end else begin
                    differ[i] <= differ[i] + 2'd1;
                end
            end
        end
    end

    assign din_level = level;

    // OUTPUT SOURCES
    // An output carries its DOUT bit or the contact state of one breaker, as
    // an auxiliary contact that is closed with the breaker or open with it.
    reg  [5:0]  source [0:31];      // status, open sense, breaker
    reg  [31:0] dout_reg;
    reg  [31:0] dout_next;
    integer o, entry;
    always @(*)
        for (o = 0; o < 32; o = o + 1)
            dout_next[o] = source[o][5] ? contacts_closed[source[o][3:0]] ^ source[o][4] : dout_reg[o];

    // OUTPUTS AND REGISTERS
    wire       word_hit   = reg_addr[11:2] == 10'd0 && reg_addr[1:0] != 2'd3;
    wire       source_hit = reg_addr[11:5] == 7'h28;
    wire       block_hit  = reg_req && reg_addr[15:12] == 4'h1 && (word_hit || source_hit);
    always @(posedge clk) begin
        if (rst) begin
            dout_reg  <= 32'd0;
            debounce  <= 16'd250;
            dout      <= 32'd0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
            for (entry = 0; entry < 32; entry = entry + 1)
                source[entry] <= 6'd0;
        end else begin
            if (block_hit && reg_write && word_hit && reg_addr[1:0] == 2'd1)
                dout_reg <= reg_wdata;
            if (block_hit && reg_write && word_hit && reg_addr[1:0] == 2'd2)
                debounce <= reg_wdata[15:0];
            if (block_hit && reg_write && source_hit)
                source[reg_addr[4:0]] <= reg_wdata[5:0];
            dout      <= fault_latched ? 32'd0 : dout_next;
            reg_ack   <= block_hit;
            reg_rdata <= 32'd0;
            if (block_hit && !reg_write && source_hit)
                reg_rdata <= {26'd0, source[reg_addr[4:0]]};
            else if (block_hit && !reg_write)
                case (reg_addr[1:0])
                    2'd0:    reg_rdata <= level;
                    2'd1:    reg_rdata <= dout_reg;
                    2'd2:    reg_rdata <= {16'd0, debounce};
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule
