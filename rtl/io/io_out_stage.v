// Envelope-to-waveform output stage for 16 analog channels.
module io_out_stage #(
    parameter [3:0] BLOCK = 4'h8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] step_number,
    input  wire [10:0] step_cycle,
    input  wire [31:0] phase_step,
    input  wire [31:0] phase_sample,

    input  wire        vbus_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]  vbus_node,      // even, bit 0 unused
    input  wire [35:0] vbus_v0,
    input  wire [35:0] vbus_v1,
    input  wire        ibus_valid,
    input  wire [7:0]  ibus_index,
    input  wire [35:0] ibus_data,

    input  wire        frame_request,
    output reg         sample_we,
    output reg  [19:0] sample_data,    // {channel, code}
    input  wire        sample_full,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg  [31:0] reg_rdata,
    output reg         reg_ack
);

    // REGISTERS
    reg        enable;
    reg        late_seen;
    reg        full_seen;
    reg [8:0]  select [0:15];
    reg [17:0] gain   [0:15];

    wire       reg_hit = reg_req && reg_addr[15:12] == BLOCK;
    wire [3:0] reg_channel = reg_addr[3:0];

    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            enable    <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
            for (i = 0; i < 16; i = i + 1) begin
                select[i] <= 9'd0;
                gain[i]   <= 18'd0;
            end
        end else begin
            reg_ack   <= reg_hit;
            reg_rdata <= 32'd0;
            if (reg_hit) begin
                case (reg_addr[11:4])
                    8'h00: begin
                        if (reg_addr[3:0] == 4'd0) begin
                            reg_rdata <= {31'd0, enable};
                            if (reg_write) enable <= reg_wdata[0];
                        end else if (reg_addr[3:0] == 4'd1) begin
                            reg_rdata <= {30'd0, full_seen, late_seen};
                        end
                    end
                    8'h01: begin
                        reg_rdata <= {23'd0, select[reg_channel]};
                        if (reg_write) select[reg_channel] <= reg_wdata[8:0];
                    end
                    8'h02: begin
                        reg_rdata <= {{14{gain[reg_channel][17]}}, gain[reg_channel]};
                        if (reg_write) gain[reg_channel] <= reg_wdata[17:0];
                    end
                    default: ;
                endcase
            end
        end
    end

    wire status_clear = reg_hit && reg_write && reg_addr[11:0] == 12'h001;

    // ENVELOPE HOLD
    reg [35:0] envelope [0:15];
    integer held;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (held = 0; held < 16; held = held + 1) envelope[held] <= 36'd0;
        end else begin
            for (held = 0; held < 16; held = held + 1) begin
                if (!select[held][8] && vbus_valid && vbus_node[6:1] == select[held][6:1])
                    envelope[held] <= select[held][0] ? vbus_v1 : vbus_v0;
                if (select[held][8] && ibus_valid && ibus_index == select[held][7:0])
                    envelope[held] <= ibus_data;
            end
        end
    end

    // PHASE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] phase;                 // table index is bits 31:20
    /* verilator lint_on UNUSEDSIGNAL */
    wire        phase_valid;

    /* verilator lint_off PINCONNECTEMPTY */
    io_phase phase_track (
        .clk          (clk),
        .rst          (rst),
        .step_number  (step_number),
        .step_cycle   (step_cycle),
        .phase_step   (phase_step),
        .phase_sample (phase_sample),
        .phase        (phase),
        .phase_valid  (phase_valid),
        .cycle_valid  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SET START
    // The request is delayed with the phase pipeline, so a set that starts
    // now uses the phase of the cycle two back, in which it was pending.
    reg        pending;
    reg [1:0]  pending_delay;
    reg        running;
    reg [3:0]  channel;
    reg        set_enable;

    wire start = pending_delay[1] && phase_valid && !running;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pending       <= 1'b0;
            pending_delay <= 2'b00;
            running       <= 1'b0;
            channel       <= 4'd0;
            set_enable    <= 1'b0;
            late_seen     <= 1'b0;
        end else begin
            pending_delay <= {pending_delay[0], pending};
            if (start)
                pending <= 1'b0;
            if (frame_request) begin
                pending <= 1'b1;
                if (pending || running) late_seen <= 1'b1;
            end
            if (start) begin
                running    <= 1'b1;
                channel    <= 4'd1;
                set_enable <= enable;
            end else if (running) begin
                channel <= channel + 4'd1;
                if (channel == 4'd15) running <= 1'b0;
            end
            if (status_clear && reg_wdata[0]) late_seen <= 1'b0;
        end
    end

    wire        reading      = start || running;
    wire [3:0]  read_channel = start ? 4'd0 : channel;

    // SINE AND COSINE
    wire signed [17:0] cosine, sine;

    io_sine_rom sine_table (
        .clk     (clk),
        .phase_a (phase[31:20] + 12'd1024),
        .phase_b (phase[31:20]),
        .sine_a  (cosine),
        .sine_b  (sine)
    );

    reg signed [17:0] set_cosine, set_sine;
    reg [1:0]         table_delay;

    always @(posedge clk) begin
        table_delay <= {table_delay[0], start};
        if (table_delay[1]) begin
            set_cosine <= cosine;
            set_sine   <= sine;
        end
    end

    wire signed [17:0] cosine_use = table_delay[1] ? cosine : set_cosine;
    wire signed [17:0] sine_use   = table_delay[1] ? sine : set_sine;

    // ROTATE AND SCALE
    reg               valid_1, valid_2, valid_3, valid_4, valid_5;
    reg [3:0]         channel_1, channel_2, channel_3, channel_4, channel_5;
    reg signed [17:0] real_1, imag_1, real_2, imag_2;
    reg signed [17:0] gain_1, gain_2, gain_3, gain_4;
    reg signed [35:0] product_re, product_im;
    reg signed [17:0] wave;
    reg signed [35:0] scaled;

    wire signed [35:0] env_read = envelope[read_channel];
    wire signed [36:0] rotated  = {product_re[35], product_re} - {product_im[35], product_im};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [37:0] rotated_round = {rotated[36], rotated} + 38'sd65536;
    wire signed [20:0] rotated_shift = rotated_round[37:17];
    wire signed [35:0] scaled_round  = scaled + 36'sd8192;
    wire signed [21:0] scaled_shift  = scaled_round[35:14];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_1 <= 1'b0; valid_2 <= 1'b0; valid_3 <= 1'b0;
            valid_4 <= 1'b0; valid_5 <= 1'b0;
            sample_we   <= 1'b0;
            sample_data <= 20'd0;
            full_seen   <= 1'b0;
        end else begin
            valid_1 <= reading;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            sample_we <= valid_5;
            if (valid_5) begin
                if (!set_enable)
                    sample_data <= {channel_5, 16'd0};
                else if (scaled_shift > 22'sd32767)
                    sample_data <= {channel_5, 16'h7fff};
                else if (scaled_shift < -22'sd32768)
                    sample_data <= {channel_5, 16'h8000};
                else
                    sample_data <= {channel_5, scaled_shift[15:0]};
                if (sample_full) full_seen <= 1'b1;
            end
            if (status_clear && reg_wdata[1]) full_seen <= 1'b0;
        end
    end

    always @(posedge clk) begin
        channel_1 <= read_channel;
        real_1    <= env_read[35:18];
        imag_1    <= env_read[17:0];
        gain_1    <= gain[read_channel];

        channel_2 <= channel_1;
        real_2    <= real_1;
        imag_2    <= imag_1;
        gain_2    <= gain_1;

        channel_3  <= channel_2;
        product_re <= real_2 * cosine_use;
        product_im <= imag_2 * sine_use;
        gain_3     <= gain_2;

        channel_4 <= channel_3;
        gain_4    <= gain_3;
        if (rotated_shift > 21'sd131071)
            wave <= 18'sd131071;
        else if (rotated_shift < -21'sd131072)
            wave <= -18'sd131072;
        else
            wave <= rotated_shift[17:0];

        channel_5 <= channel_4;
        scaled    <= wave * gain_4;
    end

endmodule
