// Bulk read and write port for the Ethernet unit, cut into record-aligned pieces.
module sdram_bulk #(
    parameter [23:0] LIBRARY_END = 24'h400000   // first word past the matrix library
) (
    input             clk,
    input             rst,
    input             ctrl_ready,
    input             case_running,     // synchronized

    // Ethernet side
    output            bulk_ready,
    input             bulk_req,
    input             bulk_write,
    input      [23:0] bulk_addr,        // word address
    input      [9:0]  bulk_len,         // 1 to 512 words
    output reg        bulk_ack,
    output reg        bulk_refuse,
    input      [15:0] bulk_wr_data,
    output            bulk_wr_take,
    output            bulk_rd_valid,
    output     [15:0] bulk_rd_data,
    output reg        bulk_done,

    // arbiter
    output reg        arb_valid,
    output            arb_write,
    output reg [23:0] arb_addr,
    output reg [6:0]  arb_len,
    input             arb_take,
    input             arb_wr_take,
    output     [15:0] arb_wr_data,
    input             arb_rd_valid,
    input      [15:0] rd_data,

    output reg [15:0] refused_count
);

    reg         active;
    reg         write;
    reg  [23:0] address;
    reg  [9:0]  issue_left;
    reg  [9:0]  return_left;
    reg         taken;                  // a take is applied one cycle late

    assign bulk_ready = ctrl_ready && !active;

    // CHECKS
    // A request's fields are held with bulk_req, so the checks are registered
    // and the request is decided in its second cycle. This keeps the adder and
    // comparators off the enables of the address and counters.
    wire [24:0] end_address  = {1'b0, bulk_addr} + {15'd0, bulk_len};
    wire        bad_length   = (bulk_len == 10'd0) || (bulk_len > 10'd512);
    wire        past_top     = end_address > 25'h1000000;
    wire        hits_library = bulk_write && case_running && (bulk_addr < LIBRARY_END);
    reg         refuse;
    reg         request_seen;

    always @(posedge clk)
        refuse <= bad_length || past_top || hits_library;

    // PIECES
    // A piece never crosses a 32-word record boundary, so a whole capture record
    // is read in one burst and cannot mix two records.
    wire [5:0]  to_boundary = 6'd32 - {1'b0, address[4:0]};
    wire [6:0]  piece       = (issue_left < {4'd0, to_boundary}) ? issue_left[6:0] : {1'b0, to_boundary};

    assign arb_write     = write;
    assign arb_wr_data   = bulk_wr_data;
    assign bulk_wr_take  = arb_wr_take;
    assign bulk_rd_valid = arb_rd_valid;
    assign bulk_rd_data  = rd_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active        <= 1'b0;
            write         <= 1'b0;
            address       <= 24'd0;
            issue_left    <= 10'd0;
            return_left   <= 10'd0;
            bulk_ack      <= 1'b0;
            bulk_refuse   <= 1'b0;
            bulk_done     <= 1'b0;
            refused_count <= 16'd0;
            arb_valid     <= 1'b0;
            taken         <= 1'b0;
            arb_addr      <= 24'd0;
            arb_len       <= 7'd0;
            request_seen  <= 1'b0;
        end else begin
            request_seen <= bulk_req && bulk_ready && !bulk_ack && !bulk_refuse;
            arb_valid   <= active && (issue_left != 10'd0) && !arb_take && !taken;
            taken       <= arb_take;
            arb_addr    <= address;
            arb_len     <= piece;
            bulk_ack    <= 1'b0;
            bulk_refuse <= 1'b0;
            bulk_done   <= 1'b0;

            if (bulk_req && bulk_ready && request_seen && !bulk_ack && !bulk_refuse) begin
                if (refuse) begin
                    bulk_refuse   <= 1'b1;
                    refused_count <= refused_count + 16'd1;
                end else begin
                    bulk_ack    <= 1'b1;
                    active      <= 1'b1;
                    write       <= bulk_write;
                    address     <= bulk_addr;
                    issue_left  <= bulk_len;
                    return_left <= bulk_len;
                end
            end

            if (taken) begin
                address    <= address + {17'd0, arb_len};
                issue_left <= issue_left - {3'd0, arb_len};
            end

            if (active && ((write && arb_wr_take) || (!write && arb_rd_valid))) begin
                return_left <= return_left - 10'd1;
                if (return_left == 10'd1) begin
                    active    <= 1'b0;
                    bulk_done <= 1'b1;
                end
            end
        end
    end

endmodule
