// Solver-domain register bus with a registered root decode and a pipelined copy for each unit.
module reg_fabric #(
    parameter UNITS          = 7,
    parameter [16*UNITS-1:0] UNIT_BLOCKS = {UNITS{16'd0}},   // blocks of unit u in bits [16u+15:16u]
    parameter REQUEST_STAGES = 2,
    parameter REPLY_STAGES   = 2
) (
    input  wire                  clk,
    input  wire                  rst,

    // MASTER
    input  wire                  reg_req,
    input  wire                  reg_write,
    input  wire [15:0]           reg_addr,
    input  wire [31:0]           reg_wdata,
    output reg  [31:0]           reg_rdata,
    output reg                   reg_ack,

    // UNITS, ONE COPY OF THE BUS EACH
    output wire [UNITS-1:0]      unit_req,
    output wire [UNITS-1:0]      unit_write,
    output wire [16*UNITS-1:0]   unit_addr,
    output wire [32*UNITS-1:0]   unit_wdata,
    input  wire [32*UNITS-1:0]   unit_rdata,
    input  wire [UNITS-1:0]      unit_ack
);

    localparam BUS = 49;                    // write, address, write data

    // BLOCK DECODE
    function [15:0] served;
        input [16*UNITS-1:0] blocks;
        integer unit_index;
        begin
            served = 16'd0;
            for (unit_index = 0; unit_index < UNITS; unit_index = unit_index + 1)
                served = served | blocks[16 * unit_index +: 16];
        end
    endfunction

    wire [15:0] present = served(UNIT_BLOCKS);

    // ROOT
    wire [3:0]       block = reg_addr[15:12];
    reg  [UNITS-1:0] root_hit;
    reg              root_unused;
    reg  [BUS-1:0]   root_bus;
    integer          decoded;

    always @(posedge clk or posedge rst)
        if (rst) begin
            root_hit    <= {UNITS{1'b0}};
            root_unused <= 1'b0;
        end else begin
            for (decoded = 0; decoded < UNITS; decoded = decoded + 1)
                root_hit[decoded] <= reg_req && UNIT_BLOCKS[16 * decoded + {28'd0, block}];
            root_unused <= reg_req && !present[block];
        end

    always @(posedge clk)
        if (reg_req)
            root_bus <= {reg_write, reg_addr, reg_wdata};

    // UNIT COPIES
    wire [UNITS-1:0]      reply_ack;
    wire [32*UNITS-1:0]   reply_data;

    genvar u;
    generate
        for (u = 0; u < UNITS; u = u + 1) begin : unit
            reg [REQUEST_STAGES-1:0]     request;
            reg [BUS*REQUEST_STAGES-1:0] bus;
            reg [REPLY_STAGES-1:0]       ack;
            reg [32*REPLY_STAGES-1:0]    data;
            integer                      control_stage;
            integer                      bus_stage;
            integer                      data_stage;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    request <= {REQUEST_STAGES{1'b0}};
                    ack     <= {REPLY_STAGES{1'b0}};
                end else begin
                    request[0] <= root_hit[u];
                    for (control_stage = 1; control_stage < REQUEST_STAGES; control_stage = control_stage + 1)
                        request[control_stage] <= request[control_stage-1];
                    ack[0] <= unit_ack[u];
                    for (control_stage = 1; control_stage < REPLY_STAGES; control_stage = control_stage + 1)
                        ack[control_stage] <= ack[control_stage-1];
                end

            // Each stage loads only when its own request bit is set. The
            // distinct enables keep yosys from merging the copies of different
            // units into one register, which would bring back the long routes.
            always @(posedge clk) begin
                if (root_hit[u])
                    bus[BUS-1:0] <= root_bus;
                for (bus_stage = 1; bus_stage < REQUEST_STAGES; bus_stage = bus_stage + 1)
                    if (request[bus_stage-1])
                        bus[BUS*bus_stage +: BUS] <= bus[BUS*(bus_stage-1) +: BUS];
            end

            // Read data travels only beside its acknowledge, so an idle unit
            // returns zero and the root can OR the replies.
            always @(posedge clk) begin
                data[31:0] <= unit_ack[u] ? unit_rdata[32*u +: 32] : 32'd0;
                for (data_stage = 1; data_stage < REPLY_STAGES; data_stage = data_stage + 1)
                    data[32*data_stage +: 32] <= ack[data_stage-1] ? data[32*(data_stage-1) +: 32] : 32'd0;
            end

            assign unit_req[u] = request[REQUEST_STAGES-1];
            assign {unit_write[u], unit_addr[16*u +: 16], unit_wdata[32*u +: 32]} =
                bus[BUS*(REQUEST_STAGES-1) +: BUS];
            assign reply_ack[u]           = ack[REPLY_STAGES-1];
            assign reply_data[32*u +: 32] = data[32*(REPLY_STAGES-1) +: 32];
        end
    endgenerate

    // RESPONSE
    // A block with no unit behind it is answered by the root and reads 0, so
    // a stray host access never hangs the bus.
    reg [31:0] reply_or;
    integer    replied;

    always @* begin
        reply_or = 32'd0;
        for (replied = 0; replied < UNITS; replied = replied + 1)
            reply_or = reply_or | reply_data[32 * replied +: 32];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= root_unused || |reply_ack;
            reg_rdata <= reply_or;
        end

endmodule
