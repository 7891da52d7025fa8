// Delivery and credit output registers

module camas_delivery_output (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [4:0]   grant,
    input  wire         any_grant,
    input  wire         allocate,
    input  wire [4:0]   winner_cq,
    input  wire [19:0]  source_successor,
    input  wire [799:0] source_data,
    input  wire [6:0]   reorder_tail,
    output reg          dlv_valid,
    output reg  [4:0]   dlv_cq,
    output reg  [159:0] dlv_data,
    output reg          delivery_allocate,
    output reg  [6:0]   delivery_slot,
    output reg  [4:0]   delivery_successor,
    output wire [1:0]   delivery_slice,
    output wire [31:0]  history_entry,
    output reg          crd_valid,
    output reg  [4:0]   crd_port,
    output reg  [7:0]   crd_queue
);

    // Select the winning source
    reg [4:0]   winner_successor;
    reg [159:0] winner_data;

    integer source;

    always @* begin
        winner_successor = 5'd0;
        winner_data = 160'd0;
        for (source = 0; source < 5; source = source + 1) begin
            winner_data = winner_data | (source_data[160*source +: 160] & {160{grant[source]}});
        end
        for (source = 0; source < 4; source = source + 1) begin
            winner_successor = winner_successor | (source_successor[5*source +: 5] & {5{grant[source]}});
        end
    end

    // Load the delivery register
    wire       delivery_clk;
    wire [2:0] winner_source;
    reg  [2:0] delivery_source;

    assign winner_source = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};

    camas_clock_gate u_delivery_gate (
        .clk       (clk),
        .enable    (any_grant | reset),
        .scan_en   (scan_en),
        .gated_clk (delivery_clk)
    );

    always @(posedge delivery_clk) begin
        if (reset) begin
            dlv_cq <= 5'd0;
            dlv_data <= 160'd0;
            delivery_source <= 3'd0;
            delivery_slot <= 7'd0;
            delivery_successor <= 5'd0;
        end else begin
            dlv_cq <= winner_cq;
            dlv_data <= winner_data;
            delivery_source <= winner_source;
            delivery_slot <= reorder_tail;
            delivery_successor <= winner_successor;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            dlv_valid <= 1'b0;
            delivery_allocate <= 1'b0;
        end else begin
            dlv_valid <= any_grant;
            delivery_allocate <= allocate;
        end
    end

    // Return the producer credit of a first delivery. These few bits load
    // through an enable rather than a clock gate, because the slice grant
    // settles too late for the gate's setup.
    wire from_slice;

    assign from_slice = |grant[3:0];

    always @(posedge clk) begin
        if (reset) begin
            crd_valid <= 1'b0;
            crd_port <= 5'd0;
            crd_queue <= 8'd0;
        end else begin
            crd_valid <= from_slice;
            if (from_slice) begin
                crd_port <= winner_data[151:147];
                crd_queue <= winner_data[135:128];
            end
        end
    end

    // Build the history entry of the delivered header
    wire [3:0] fold;

    assign fold = {dlv_data[137:136], 2'b00} ^ dlv_data[159:156] ^ dlv_data[155:152];
    assign history_entry = {fold, dlv_data[146:138], dlv_data[135:128], delivery_slot, delivery_allocate, delivery_source};
    assign delivery_slice = delivery_source[1:0];

endmodule
