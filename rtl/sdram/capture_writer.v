// Capture ring writer in the SDRAM domain, buffering two records ahead of the arbiter.
module capture_writer #(
    parameter [23:0] RING_BASE    = 24'h400000,  // word address of byte 0x0800000
    parameter [18:0] RING_RECORDS = 19'd320000
) (
    input             clk,
    input             rst,

    // crossing
    output            fifo_rd_en,
    input      [16:0] fifo_rd_data,
    input             fifo_rd_empty,

    // arbiter
    output            cap_valid,
    output reg [23:0] cap_addr,
    output     [6:0]  cap_len,
    input             cap_take,
    input             cap_wr_take,
    output     [15:0] cap_wr_data,

    input             ring_restart,
    output reg [18:0] ring_next,
    output reg [31:0] records_written,
    output reg [15:0] records_dropped
);

    // RECORD BUFFER
    reg  [15:0] buffer [0:63];
    reg  [1:0]  slot_ready;
    reg         fill_slot;
    reg  [5:0]  fill_count;
    reg         fill_active;
    reg         drain_slot;
    reg         draining;
    reg  [4:0]  drain_index;
    reg         restart_pending;

    // The FIFO is always drained, so the solver side never sees it full outside a reset.
    assign fifo_rd_en = !fifo_rd_empty;

    wire        word_in   = !fifo_rd_empty;
    wire        first     = fifo_rd_data[16];
    wire        slot_free = !slot_ready[fill_slot] && !(draining && drain_slot == fill_slot);

    always @(posedge clk)
        if (word_in && (first ? slot_free : fill_active))
            buffer[{fill_slot, first ? 5'd0 : fill_count[4:0]}] <= fifo_rd_data[15:0];

    // FILL
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_ready      <= 2'b00;
            fill_slot       <= 1'b0;
            fill_count      <= 6'd0;
            fill_active     <= 1'b0;
            records_dropped <= 16'd0;
        end else begin
            if (word_in) begin
                if (first) begin
                    if (slot_free) begin
                        fill_active <= 1'b1;
                        fill_count  <= 6'd1;
                    end else begin
                        fill_active     <= 1'b0;
                        records_dropped <= records_dropped + 16'd1;
                    end
                end else if (fill_active) begin
                    fill_count <= fill_count + 6'd1;
                    if (fill_count == 6'd31) begin
                        fill_active           <= 1'b0;
                        slot_ready[fill_slot] <= 1'b1;
                        fill_slot             <= ~fill_slot;
                    end
                end
            end
            if (draining && cap_wr_take && drain_index == 5'd31)
                slot_ready[drain_slot] <= 1'b0;
        end
    end

    // DRAIN
    assign cap_valid   = slot_ready[drain_slot] && !draining;
    assign cap_len     = 7'd32;
    assign cap_wr_data = buffer[{drain_slot, drain_index}];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            drain_slot      <= 1'b0;
            draining        <= 1'b0;
            drain_index     <= 5'd0;
            ring_next       <= 19'd0;
            cap_addr        <= RING_BASE;
            records_written <= 32'd0;
            restart_pending <= 1'b0;
        end else begin
            if (ring_restart)
                restart_pending <= 1'b1;
            if (cap_take) begin
                draining    <= 1'b1;
                drain_index <= 5'd0;
            end
            if (draining && cap_wr_take) begin
                drain_index <= drain_index + 5'd1;
                if (drain_index == 5'd31) begin
                    draining        <= 1'b0;
                    drain_slot      <= ~drain_slot;
                    if (ring_next == RING_RECORDS - 19'd1) begin
                        ring_next <= 19'd0;
                        cap_addr  <= RING_BASE;
                    end else begin
                        ring_next <= ring_next + 19'd1;
                        cap_addr  <= cap_addr + 24'd32;
                    end
                    records_written <= records_written + 32'd1;
                end
            end
            if (restart_pending && !draining && !cap_take) begin
                ring_next       <= 19'd0;
                cap_addr        <= RING_BASE;
                records_written <= 32'd0;
                restart_pending <= 1'b0;
            end
        end
    end

endmodule
