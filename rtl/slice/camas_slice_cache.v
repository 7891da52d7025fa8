// Cached head entries of one queue

module camas_slice_cache (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        picked,
    input  wire        land_valid,
    input  wire [1:0]  land_type,
    input  wire [8:0]  land_flow,
    input  wire        land_pinned,
    input  wire [4:0]  land_consumer,
    input  wire [5:0]  land_number,
    input  wire        record_atomic,
    input  wire [8:0]  record_flow,
    input  wire [4:0]  record_consumer,
    input  wire [5:0]  record_number,
    input  wire        complete_valid,
    input  wire [4:0]  complete_consumer,
    input  wire [5:0]  complete_number,
    output wire        full,
    output wire        land_dropped,
    output wire        head_valid,
    output wire [1:0]  head_type,
    output wire [8:0]  head_flow,
    output wire        head_pinned,
    output wire [4:0]  head_consumer
);

    localparam [1:0] ATOMIC = 2'd1;

    // Entry 0 is the head. A pinned entry keeps the low six bits of its pick
    // number, which tell apart every number in flight at one consumer
    // because no share exceeds 63.
    reg  [2:0]  valid;
    reg  [5:0]  entry_type;
    reg  [26:0] flow;
    reg  [2:0]  pinned;
    reg  [14:0] consumer;
    reg  [17:0] number;

    reg  [2:0]  pin_hit;
    reg  [2:0]  unpin_hit;
    reg  [2:0]  updated_pinned;
    reg  [14:0] updated_consumer;
    reg  [17:0] updated_number;
    reg  [2:0]  kept_valid;
    reg  [5:0]  kept_type;
    reg  [26:0] kept_flow;
    reg  [2:0]  kept_pinned;
    reg  [14:0] kept_consumer;
    reg  [17:0] kept_number;
    reg  [2:0]  land_here;
    reg  [2:0]  next_valid;
    reg  [5:0]  next_type;
    reg  [26:0] next_flow;
    reg  [2:0]  next_pinned;
    reg  [14:0] next_consumer;
    reg  [17:0] next_number;

    integer k;

    always @(*) begin
        // Pin entries of the recorded pick's flow, unpin on the completion
        for (k = 0; k < 3; k = k + 1) begin
            pin_hit[k] = record_atomic & valid[k] & (entry_type[2*k +: 2] == ATOMIC) & (flow[9*k +: 9] == record_flow);
            unpin_hit[k] = complete_valid & pinned[k] & (consumer[5*k +: 5] == complete_consumer) & (number[6*k +: 6] == complete_number);
            updated_pinned[k] = pin_hit[k] | (pinned[k] & ~unpin_hit[k]);
            updated_consumer[5*k +: 5] = pin_hit[k] ? record_consumer : consumer[5*k +: 5];
            updated_number[6*k +: 6] = pin_hit[k] ? record_number : number[6*k +: 6];
        end

        // Drop the head when it is picked
        if (picked) begin
            kept_valid = {1'b0, valid[2:1]};
            kept_type = {2'b00, entry_type[5:2]};
            kept_flow = {9'd0, flow[26:9]};
            kept_pinned = {1'b0, updated_pinned[2:1]};
            kept_consumer = {5'd0, updated_consumer[14:5]};
            kept_number = {6'd0, updated_number[17:6]};
        end else begin
            kept_valid = valid;
            kept_type = entry_type;
            kept_flow = flow;
            kept_pinned = updated_pinned;
            kept_consumer = updated_consumer;
            kept_number = updated_number;
        end

        // Land the read-ahead entry in the first free position. An entry
        // that finds no free position is dropped and read again later.
        land_here[0] = land_valid & ~kept_valid[0];
        land_here[1] = land_valid & kept_valid[0] & ~kept_valid[1];
        land_here[2] = land_valid & kept_valid[1] & ~kept_valid[2];
        next_valid = kept_valid | land_here;
        for (k = 0; k < 3; k = k + 1) begin
            next_type[2*k +: 2] = land_here[k] ? land_type : kept_type[2*k +: 2];
            next_flow[9*k +: 9] = land_here[k] ? land_flow : kept_flow[9*k +: 9];
            next_pinned[k] = land_here[k] ? land_pinned : kept_pinned[k];
            next_consumer[5*k +: 5] = land_here[k] ? land_consumer : kept_consumer[5*k +: 5];
            next_number[6*k +: 6] = land_here[k] ? land_number : kept_number[6*k +: 6];
        end
    end

    // Clock the entries only when something changes
    wire gated_clk;

    camas_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | picked | land_valid | (|pin_hit) | (|unpin_hit)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (reset) begin
            valid <= 3'd0;
            entry_type <= 6'd0;
            flow <= 27'd0;
            pinned <= 3'd0;
            consumer <= 15'd0;
            number <= 18'd0;
        end else begin
            valid <= next_valid;
            entry_type <= next_type;
            flow <= next_flow;
            pinned <= next_pinned;
            consumer <= next_consumer;
            number <= next_number;
        end
    end

    assign full = valid[2];
    assign land_dropped = land_valid & kept_valid[2];
    assign head_valid = valid[0];
    assign head_type = entry_type[1:0];
    assign head_flow = flow[8:0];
    assign head_pinned = pinned[0];
    assign head_consumer = consumer[4:0];

endmodule
