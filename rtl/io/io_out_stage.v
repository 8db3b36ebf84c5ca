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

    // RESET
    wire rst_unit;

    reset_local stage_reset (.clk(clk), .rst_in(rst), .rst_out(rst_unit));

    // REGISTERS
    // SELECT_k and GAIN_k sit in LUT RAM, which the reset cannot clear, so
    // each word has a written flag that the reset clears and without which
    // the word reads as zero. The host and the set read their own copy.
    reg        enable;
    reg        late_seen;
    reg        full_seen;
    (* ram_style = "distributed" *)
    reg [8:0]  select [0:15];
    (* ram_style = "distributed" *)
    reg [17:0] gain   [0:15];
    reg [15:0] select_written;
    reg [15:0] gain_written;

    wire       reg_hit      = reg_req && reg_addr[15:12] == BLOCK;
    wire [3:0] reg_channel  = reg_addr[3:0];
    wire       select_write = reg_hit && reg_write && reg_addr[11:4] == 8'h01;
    wire       gain_write   = reg_hit && reg_write && reg_addr[11:4] == 8'h02;

    wire [8:0]  select_host = select_written[reg_channel] ? select[reg_channel] : 9'd0;
    wire [17:0] gain_host   = gain_written[reg_channel] ? gain[reg_channel] : 18'd0;

    always @(posedge clk) begin
        if (select_write)
            select[reg_channel] <= reg_wdata[8:0];
        if (gain_write)
            gain[reg_channel] <= reg_wdata[17:0];
    end

    always @(posedge clk or posedge rst_unit) begin
        if (rst_unit) begin
            enable         <= 1'b0;
            reg_ack        <= 1'b0;
            reg_rdata      <= 32'd0;
            select_written <= 16'd0;
            gain_written   <= 16'd0;
        end else begin
            reg_ack   <= reg_hit;
            reg_rdata <= 32'd0;
            if (select_write)
                select_written[reg_channel] <= 1'b1;
            if (gain_write)
                gain_written[reg_channel] <= 1'b1;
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
                    8'h01: reg_rdata <= {23'd0, select_host};
                    8'h02: reg_rdata <= {{14{gain_host[17]}}, gain_host};
                    default: ;
                endcase
            end
        end
    end

    wire status_clear = reg_hit && reg_write && reg_addr[11:0] == 12'h001;

    // PHASE
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] phase;                 // table index is bits 31:20
    /* verilator lint_on UNUSEDSIGNAL */
    wire        cycle_valid;           // phase_valid two cycles ahead

    /* verilator lint_off PINCONNECTEMPTY */
    io_phase phase_track (
        .clk          (clk),
        .rst          (rst_unit),
        .step_number  (step_number),
        .step_cycle   (step_cycle),
        .phase_step   (phase_step),
        .phase_sample (phase_sample),
        .phase        (phase),
        .phase_valid  (),
        .cycle_valid  (cycle_valid)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // SET START
    // The start is decided in cycle s, two cycles before the set reads its
    // first channel, so that the snapshot reads can be issued ahead of the
    // set. The ahead_* registers run two cycles in front of the set. Channel 0
    // is addressed whenever no set runs, which keeps the start decision, a
    // long path through the phase tracker, off the memory address.
    reg        pending;
    reg        ahead_running;
    reg [3:0]  ahead_channel;
    reg [1:0]  start_delay;
    reg [1:0]  running_delay;
    reg [1:0]  reading_delay;
    reg [3:0]  channel_delay [0:1];
    reg        set_enable;

    wire       ahead_start        = pending && cycle_valid && !ahead_running;
    wire       ahead_reading      = ahead_start || ahead_running;
    wire [3:0] ahead_read_channel = ahead_running ? ahead_channel : 4'd0;

    wire       start        = start_delay[1];
    wire       running      = running_delay[1];
    wire       reading      = reading_delay[1];
    wire [3:0] read_channel = channel_delay[1];

    always @(posedge clk or posedge rst_unit) begin
        if (rst_unit) begin
            pending          <= 1'b0;
            ahead_running    <= 1'b0;
            ahead_channel    <= 4'd0;
            start_delay      <= 2'b00;
            running_delay    <= 2'b00;
            reading_delay    <= 2'b00;
            channel_delay[0] <= 4'd0;
            channel_delay[1] <= 4'd0;
            set_enable       <= 1'b0;
            late_seen        <= 1'b0;
        end else begin
            if (start)
                pending <= 1'b0;
            if (frame_request) begin
                pending <= 1'b1;
                if (pending || running) late_seen <= 1'b1;
            end
            if (ahead_start) begin
                ahead_running <= 1'b1;
                ahead_channel <= 4'd1;
            end else if (ahead_running) begin
                ahead_channel <= ahead_channel + 4'd1;
                if (ahead_channel == 4'd15) ahead_running <= 1'b0;
            end
            start_delay      <= {start_delay[0], ahead_start};
            running_delay    <= {running_delay[0], ahead_running};
            reading_delay    <= {reading_delay[0], ahead_reading};
            channel_delay[0] <= ahead_read_channel;
            channel_delay[1] <= channel_delay[0];
            if (start)
                set_enable <= enable;
            if (status_clear && reg_wdata[0]) late_seen <= 1'b0;
        end
    end

    // BUS INPUT REGISTERS
    reg        node_write;
    reg [5:0]  node_pair;
    reg [35:0] node_even, node_odd;
    reg        element_write;
    reg [7:0]  element_index;
    reg [35:0] element_value;

    always @(posedge clk or posedge rst_unit)
        if (rst_unit) begin
            node_write    <= 1'b0;
            element_write <= 1'b0;
        end else begin
            node_write    <= vbus_valid;
            element_write <= ibus_valid;
        end

    always @(posedge clk) begin
        node_pair     <= vbus_node[6:1];
        node_even     <= vbus_v0;
        node_odd      <= vbus_v1;
        element_index <= ibus_index;
        element_value <= ibus_data;
    end

    // SNAPSHOT MEMORIES
    // A read of the entry written in the same cycle is undefined in the EBR
    // and is replaced by the forwarded write below. The simulation returns X
    // for it, so a missed forward shows in the codes.
    (* ram_style = "block", no_rw_check *)
    reg [71:0]  node_memory [0:63];
    (* ram_style = "block", no_rw_check *)
    reg [35:0]  element_memory [0:255];
    reg [8:0]   read_select;
    reg [71:0]  node_read;
    reg [35:0]  element_read;

    always @(posedge clk) begin
        read_select <= select_written[ahead_read_channel] ? select[ahead_read_channel] : 9'd0;
        if (node_write)
            node_memory[node_pair] <= {node_odd, node_even};
        if (element_write)
            element_memory[element_index] <= element_value;
        node_read    <= node_memory[read_select[6:1]];
        element_read <= element_memory[read_select[7:0]];
`ifndef SYNTHESIS
        if (node_write && node_pair == read_select[6:1])
            node_read <= {72{1'bx}};
        if (element_write && element_index == read_select[7:0])
            element_read <= {36{1'bx}};
`endif
    end

    // SEEN FLAGS
    // A memory entry reads as zero until a write sets its seen flag. The flags
    // sit in LUT RAM words of 16, which the reset cannot clear either, so each
    // word has a valid bit that the reset clears and without which the word
    // reads as zero.
    reg [15:0] node_seen [0:3];
    reg [3:0]  node_word_valid;
    reg [15:0] element_seen [0:15];
    reg [15:0] element_word_valid;

    wire [15:0] node_word    = node_word_valid[node_pair[5:4]] ? node_seen[node_pair[5:4]] : 16'd0;
    wire [15:0] element_word = element_word_valid[element_index[7:4]] ?
                               element_seen[element_index[7:4]] : 16'd0;

    always @(posedge clk) begin
        if (node_write)
            node_seen[node_pair[5:4]] <= node_word | (16'd1 << node_pair[3:0]);
        if (element_write)
            element_seen[element_index[7:4]] <= element_word | (16'd1 << element_index[3:0]);
    end

    always @(posedge clk or posedge rst_unit)
        if (rst_unit) begin
            node_word_valid    <= 4'd0;
            element_word_valid <= 16'd0;
        end else begin
            if (node_write)
                node_word_valid[node_pair[5:4]] <= 1'b1;
            if (element_write)
                element_word_valid[element_index[7:4]] <= 1'b1;
        end

    wire [15:0] node_seen_read    = node_seen[read_select[6:5]];
    wire [15:0] element_seen_read = element_seen[read_select[7:4]];
    wire        entry_seen = read_select[8] ?
        element_word_valid[read_select[7:4]] && element_seen_read[read_select[3:0]] :
        node_word_valid[read_select[6:5]] && node_seen_read[read_select[4:1]];

    // FORWARDING
    // The memory holds the writes up to the cycle before its read. The
    // writes of the read cycle and of the next one are forwarded, which
    // brings the sample up to the bus cycle s + 1 + k.
    function write_hit(input [8:0] source);
        write_hit = source[8] ? element_write && element_index == source[7:0]
                              : node_write && node_pair == source[6:1];
    endfunction

    function [35:0] write_value(input element, input odd);
        write_value = element ? element_value : (odd ? node_odd : node_even);
    endfunction

    reg [8:0]  select_1;
    reg        hit_1, hit_2, seen_1, seen_2;
    reg [1:0]  source_2;               // element, odd node
    reg [35:0] forward_1, forward_2;
    reg [71:0] node_data;
    reg [35:0] element_data;

    always @(posedge clk) begin
        select_1  <= read_select;
        hit_1     <= write_hit(read_select);
        forward_1 <= write_value(read_select[8], read_select[0]);
        seen_1    <= entry_seen;

        hit_2     <= hit_1 || write_hit(select_1);
        forward_2 <= write_hit(select_1) ? write_value(select_1[8], select_1[0]) : forward_1;
        seen_2    <= seen_1;
        source_2  <= {select_1[8], select_1[0]};

        node_data    <= node_read;
        element_data <= element_read;
    end

    wire [35:0] held_value = source_2[1] ? element_data :
                             source_2[0] ? node_data[71:36] : node_data[35:0];
    wire [35:0] env_read   = hit_2 ? forward_2 : (seen_2 ? held_value : 36'd0);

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
    reg signed [17:0] real_2, imag_2;
    reg signed [17:0] gain_1, gain_2, gain_3, gain_4;
    reg signed [35:0] product_re, product_im;
    reg signed [17:0] wave;
    reg signed [35:0] scaled;

    wire signed [36:0] rotated  = {product_re[35], product_re} - {product_im[35], product_im};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [37:0] rotated_round = {rotated[36], rotated} + 38'sd65536;
    wire signed [20:0] rotated_shift = rotated_round[37:17];
    wire signed [35:0] scaled_round  = scaled + 36'sd8192;
    wire signed [21:0] scaled_shift  = scaled_round[35:14];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst_unit) begin
        if (rst_unit) begin
            valid_1 <= 1'b0; valid_2 <= 1'b0; valid_3 <= 1'b0;
            valid_4 <= 1'b0; valid_5 <= 1'b0;
            sample_we   <= 1'b0;
            full_seen   <= 1'b0;
        end else begin
            valid_1 <= reading;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            sample_we <= valid_5;
            if (valid_5 && sample_full) full_seen <= 1'b1;
            if (status_clear && reg_wdata[1]) full_seen <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (valid_5) begin
            if (!set_enable)
                sample_data <= {channel_5, 16'd0};
            else if (scaled_shift > 22'sd32767)
                sample_data <= {channel_5, 16'h7fff};
            else if (scaled_shift < -22'sd32768)
                sample_data <= {channel_5, 16'h8000};
            else
                sample_data <= {channel_5, scaled_shift[15:0]};
        end

        channel_1 <= read_channel;
        gain_1    <= gain_written[read_channel] ? gain[read_channel] : 18'd0;

        channel_2 <= channel_1;
        real_2    <= env_read[35:18];
        imag_2    <= env_read[17:0];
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
