// Heartbeat monitors of the two output cards in the solver domain.
module link_heartbeat (
    input  wire       clk,
    input  wire       rst,
    input  wire [1:0] hb_in,
    output wire [1:0] hb_ok
);

    localparam [7:0] TIMEOUT = 8'd225;   // 3 us without an edge

    wire       rst_unit;
    wire [1:0] hb_sync;
    reg  [1:0] hb_last;
    reg  [7:0] quiet [0:1];

    reset_local monitor_reset (.clk(clk), .rst_in(rst), .rst_out(rst_unit));

    cdc_sync2 #(.WIDTH(2)) line_crossing (
        .clk (clk),
        .rst (rst_unit),
        .d   (hb_in),
        .q   (hb_sync)
    );

    integer i;

    always @(posedge clk or posedge rst_unit) begin
        if (rst_unit) begin
            hb_last  <= 2'b00;
            quiet[0] <= TIMEOUT;
            quiet[1] <= TIMEOUT;
        end else begin
            hb_last <= hb_sync;
            for (i = 0; i < 2; i = i + 1) begin
                if (hb_sync[i] != hb_last[i])
                    quiet[i] <= 8'd0;
                else if (quiet[i] != TIMEOUT)
                    quiet[i] <= quiet[i] + 8'd1;
            end
        end
    end

    assign hb_ok[0] = quiet[0] != TIMEOUT;
    assign hb_ok[1] = quiet[1] != TIMEOUT;

endmodule
