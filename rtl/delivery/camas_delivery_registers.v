// Delivery configuration registers

module camas_delivery_registers (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [10:0]  access_addr,
    input  wire [15:0]  access_wdata,
    output reg  [15:0]  access_rdata,
    output reg          access_error,
    output wire [191:0] share,
    input  wire [191:0] occupancy,
    input  wire [7:0]   reorder_count,
    input  wire         held_by_list,
    input  wire         token_mismatch,
    input  wire         held_by_reorder
);

    localparam [10:0] STATUS = 11'h020;
    localparam [10:0] ERROR = 11'h021;
    localparam [10:0] ROBCNT = 11'h022;

    // Decode the address
    wire in_share;
    wire in_histcnt;
    wire at_status;
    wire at_error;
    wire at_robcnt;
    wire write;

    assign in_share = access_addr[10:5] == 6'h00;
    assign in_histcnt = access_addr[10:5] == 6'h02;
    assign at_status = access_addr == STATUS;
    assign at_error = access_addr == ERROR;
    assign at_robcnt = access_addr == ROBCNT;
    assign write = access_valid & access_write;

    // Release shares
    genvar consumer;
    generate
        for (consumer = 0; consumer < 32; consumer = consumer + 1) begin : g_share
            localparam [4:0] ID = consumer;

            reg  [5:0] value;
            wire       share_clk;

            camas_clock_gate u_gate (
                .clk       (clk),
                .enable    ((write & in_share & (access_addr[4:0] == ID)) | reset),
                .scan_en   (scan_en),
                .gated_clk (share_clk)
            );

            always @(posedge share_clk) begin
                if (reset) begin
                    value <= 6'd0;
                end else begin
                    value <= access_wdata[5:0];
                end
            end

            assign share[6*consumer +: 6] = value;
        end
    endgenerate

    // Sticky errors, set over clear
    reg  [2:0] error;
    wire [2:0] error_set;
    wire [2:0] error_clear;

    assign error_set = {held_by_reorder, token_mismatch, held_by_list};
    assign error_clear = {3{write & at_error}} & access_wdata[2:0];

    always @(posedge clk) begin
        if (reset) begin
            error <= 3'd0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

    // Register the read data and the error flag of every access
    reg [15:0] read_value;
    wire       mapped;
    wire       read_only;
    wire       response_clk;

    // A write to a read-only register is refused like an unmapped access
    assign mapped = in_share | in_histcnt | at_status | at_error | at_robcnt;
    assign read_only = in_histcnt | at_robcnt;

    always @* begin
        read_value = 16'd0;
        if (in_share) begin
            read_value[5:0] = share[6*access_addr[4:0] +: 6];
        end
        if (in_histcnt) begin
            read_value[5:0] = occupancy[6*access_addr[4:0] +: 6];
        end
        if (at_error) begin
            read_value[2:0] = error;
        end
        if (at_robcnt) begin
            read_value[7:0] = reorder_count;
        end
    end

    camas_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (access_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        if (reset) begin
            access_rdata <= 16'd0;
            access_error <= 1'b0;
        end else begin
            access_rdata <= read_value;
            access_error <= ~mapped | (access_write & read_only);
        end
    end

endmodule
