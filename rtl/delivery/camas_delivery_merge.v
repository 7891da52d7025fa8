// Delivery merge select

module camas_delivery_merge (
    input  wire        clk,
    input  wire        reset,
    input  wire [4:0]  source_valid,
    input  wire [24:0] source_cq,
    input  wire [3:0]  source_ordered,
    input  wire [31:0] list_full,
    input  wire        reorder_full,
    input  wire        release_allowed,
    output wire        release_candidate,
    output wire [4:0]  grant,
    output wire        any_grant,
    output reg  [4:0]  winner_cq,
    output wire        allocate,
    output wire        held_by_list,
    output wire        held_by_reorder
);

    // Look up the history list of each source's consumer
    wire [4:0] full_list;

    genvar source;
    generate
        for (source = 0; source < 5; source = source + 1) begin : g_list
            assign full_list[source] = list_full[source_cq[5*source +: 5]];
        end
    endgenerate

    // Qualify the sources
    wire [3:0] full_reorder;
    wire [4:0] candidate;

    assign full_reorder = source_ordered & {4{reorder_full}};
    assign candidate[3:0] = source_valid[3:0] & ~full_list[3:0] & ~full_reorder;
    assign candidate[4] = source_valid[4] & ~full_list[4] & release_allowed;

    assign release_candidate = candidate[4];
    // A release that waits at its release share is not held by the list,
    // so its source counts only while the share allows it
    assign held_by_list = |(source_valid & full_list & {release_allowed, 4'b1111});
    assign held_by_reorder = |(source_valid[3:0] & full_reorder);

    // Round-robin from the source after the last winner
    reg  [4:0] after_last;
    wire [4:0] masked;
    wire [4:0] first_masked;
    wire [4:0] first_any;

    assign masked = candidate & after_last;
    assign first_masked = masked & (~masked + 5'd1);
    assign first_any = candidate & (~candidate + 5'd1);
    assign grant = (|masked) ? first_masked : first_any;
    assign any_grant = |candidate;

    always @(posedge clk) begin
        if (reset) begin
            after_last <= 5'd0;
        end else if (any_grant) begin
            after_last <= ~(grant | (grant - 5'd1));
        end
    end

    // Select the winner's consumer
    integer source_index;

    always @* begin
        winner_cq = 5'd0;
        for (source_index = 0; source_index < 5; source_index = source_index + 1) begin
            winner_cq = winner_cq | (source_cq[5*source_index +: 5] & {5{grant[source_index]}});
        end
    end

    assign allocate = |(grant[3:0] & source_ordered);

endmodule
