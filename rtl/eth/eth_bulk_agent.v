// Bulk transfer executor in the SDRAM domain: transfer number check, write staging and the SDRAM bulk port.
module eth_bulk_agent (
    input  wire        clk,
    input  wire        rst,
    input  wire        peer_reset,        // Ethernet transmit domain in reset, synchronized
    input  wire        transfer_open,
    input  wire [31:0] transfer_number,

    // commands and write data from the Ethernet domain: {tag, word}
    output wire        command_rd_en,
    input  wire [17:0] command_rd_data,
    input  wire        command_rd_empty,

    // read data and results to the Ethernet domain
    output reg         result_wr_en,
    output reg  [17:0] result_wr_data,
    input  wire        result_wr_full,

    // SDRAM bulk port
    input  wire        bulk_ready,
    output reg         bulk_req,
    output reg         bulk_write,
    output reg  [23:0] bulk_addr,
    output reg  [9:0]  bulk_len,
    input  wire        bulk_ack,
    input  wire        bulk_refuse,
    output wire [15:0] bulk_wr_data,
    input  wire        bulk_wr_take,
    input  wire        bulk_rd_valid,
    input  wire [15:0] bulk_rd_data,
    input  wire        bulk_done
);

    localparam TAG_DATA   = 2'd0;
    localparam TAG_HEADER = 2'd1;
    localparam TAG_STATUS = 2'd2;
    localparam TAG_DROP   = 2'd3;

    localparam ST_OK      = 4'd0;
    localparam ST_REFUSED = 4'd7;
    localparam ST_OVERRUN = 4'd8;

    localparam S_HEADER = 3'd0;
    localparam S_DATA   = 3'd1;
    localparam S_CHECK  = 3'd2;
    localparam S_OFFER  = 3'd3;
    localparam S_RUN    = 3'd4;
    localparam S_RESULT = 3'd5;

    reg  [2:0]  state;
    reg  [2:0]  header_index;
    reg  [31:0] number;
    reg  [3:0]  serial;             // command number, returned with the result
    reg  [3:0]  status;
    reg         discard;            // Ethernet side was reset, results are dropped
    reg  [9:0]  data_left;
    reg         transfer_match;     // number is the open transfer, one cycle late

    // STAGING
    // Write data is held here until the whole packet has arrived, so a packet
    // cut by a reset never reaches the SDRAM and the port is never starved.
    reg  [15:0] stage [0:511];
    reg  [8:0]  stage_ptr;
    reg  [15:0] stage_q;
    reg  [9:0]  fill;
    wire [8:0]  stage_next = stage_ptr + {8'd0, bulk_wr_take};

    always @(posedge clk) begin
        if (command_rd_en && !command_rd_empty && state == S_DATA)
            stage[fill[8:0]] <= command_rd_data[15:0];
        stage_q <= stage[stage_next];
    end

    assign bulk_wr_data = stage_q;

    // COMMAND
    wire [1:0]  tag = command_rd_data[17:16];
    assign command_rd_en = (state == S_HEADER || state == S_DATA) && !command_rd_empty;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= S_HEADER;
            header_index   <= 3'd0;
            number         <= 32'd0;
            serial         <= 4'd0;
            status         <= ST_OK;
            discard        <= 1'b0;
            data_left      <= 10'd0;
            transfer_match <= 1'b0;
            fill           <= 10'd0;
            stage_ptr      <= 9'd0;
            bulk_req       <= 1'b0;
            bulk_write     <= 1'b0;
            bulk_addr      <= 24'd0;
            bulk_len       <= 10'd0;
            result_wr_en   <= 1'b0;
            result_wr_data <= 18'd0;
        end else begin
            result_wr_en   <= 1'b0;
            transfer_match <= transfer_open && number == transfer_number;
            if (peer_reset)
                discard <= 1'b1;

            case (state)
            S_HEADER, S_DATA:
                if (peer_reset) begin
                    state        <= S_HEADER;
                    header_index <= 3'd0;
                end else if (!command_rd_empty) begin
                    if (tag == TAG_HEADER) begin
                        // a header word always restarts the packet
                        state        <= S_HEADER;
                        header_index <= 3'd1;
                        number[31:16] <= command_rd_data[15:0];
                        discard      <= 1'b0;
                    end else if (state == S_HEADER && header_index != 3'd0) begin
                        header_index <= header_index + 3'd1;
                        case (header_index)
                        3'd1: number[15:0] <= command_rd_data[15:0];
                        3'd2: begin
                            bulk_write <= command_rd_data[15];
                            serial     <= command_rd_data[13:10];
                            bulk_len   <= command_rd_data[9:0];
                        end
                        3'd3: bulk_addr[23:16] <= command_rd_data[7:0];
                        default: begin
                            bulk_addr[15:0] <= command_rd_data[15:0];
                            fill            <= 10'd0;
                            data_left       <= bulk_len;
                            state           <= bulk_write ? S_DATA : S_CHECK;
                        end
                        endcase
                    end else if (state == S_DATA) begin
                        fill      <= fill + 10'd1;
                        data_left <= data_left - 10'd1;
                        if (data_left == 10'd1)
                            state <= S_CHECK;
                    end
                end

            // TRANSFER NUMBER
            // A packet of any transfer but the open one is dropped without a
            // reply, so a late packet of an earlier transfer writes nothing.
            S_CHECK: begin
                stage_ptr <= 9'd0;
                status    <= ST_OK;
                if (transfer_match) begin
                    state <= S_OFFER;
                end else begin
                    result_wr_data <= {TAG_DROP, 8'd0, serial, 4'd0};
                    state          <= S_RESULT;
                end
            end

            S_OFFER:
                if (bulk_refuse) begin
                    bulk_req       <= 1'b0;
                    result_wr_data <= {TAG_STATUS, 8'd0, serial, ST_REFUSED};
                    state          <= S_RESULT;
                end else if (bulk_ack) begin
                    bulk_req <= 1'b0;
                    state    <= S_RUN;
                end else
                    bulk_req <= bulk_ready;

            S_RUN: begin
                stage_ptr <= stage_next;
                if (bulk_rd_valid && !discard) begin
                    result_wr_en   <= 1'b1;
                    result_wr_data <= {TAG_DATA, bulk_rd_data};
                    if (result_wr_full)
                        status <= ST_OVERRUN;
                end
                if (bulk_done) begin
                    result_wr_data <= {TAG_STATUS, 8'd0, serial, status};
                    state          <= S_RESULT;
                end
            end

            default:
                if (discard) begin
                    state        <= S_HEADER;
                    header_index <= 3'd0;
                end else if (!result_wr_full && !result_wr_en) begin
                    result_wr_en <= 1'b1;
                    state        <= S_HEADER;
                    header_index <= 3'd0;
                end
            endcase
        end

endmodule
