// Queue state and head eligibility

module camas_slice_queue (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire [6:0]  base,
    input  wire [6:0]  size,
    input  wire [31:0] eligible_row,
    input  wire        ring_write,
    input  wire [6:0]  ring_base,
    input  wire        enqueue,
    input  wire        picked,
    input  wire        fetch_issue,
    input  wire        land_valid,
    input  wire [6:0]  land_slot,
    input  wire [1:0]  land_type,
    input  wire [8:0]  land_flow,
    input  wire        land_pinned,
    input  wire [4:0]  land_consumer,
    input  wire [5:0]  land_number,
    input  wire        record_atomic,
    input  wire        record_here,
    input  wire [8:0]  record_flow,
    input  wire [4:0]  record_consumer,
    input  wire [31:0] record_onehot,
    input  wire [5:0]  record_number,
    input  wire        release_last,
    input  wire        complete_valid,
    input  wire [4:0]  complete_consumer,
    input  wire [5:0]  complete_number,
    input  wire [31:0] room,
    input  wire [31:0] consumer_after_last,
    input  wire        fifo_ready,
    input  wire        reorder_ready,
    input  wire        map_ready,
    output wire        eligible,
    output wire [4:0]  consumer,
    output reg  [6:0]  head,
    output reg  [6:0]  fetch,
    output reg  [7:0]  count,
    output wire        fetch_request,
    output wire        fetch_fourth,
    output wire [1:0]  head_type,
    output wire [8:0]  head_flow,
    output reg  [8:0]  sequence_number
);

    localparam [1:0] ATOMIC = 2'd1;
    localparam [1:0] ORDERED = 2'd2;

    // Entries cached or in the read-ahead pipeline, up to four
    reg  [2:0] pending;

    wire       cache_pair;
    wire       land_dropped;
    wire       head_valid;
    wire       head_pinned;
    wire [4:0] head_consumer;
    wire       head_same;

    camas_slice_cache u_cache (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .may_pick          (eligible),
        .picked            (picked),
        .land_valid        (land_valid),
        .land_type         (land_type),
        .land_flow         (land_flow),
        .land_pinned       (land_pinned),
        .land_consumer     (land_consumer),
        .land_number       (land_number),
        .record_atomic     (record_atomic),
        .record_flow       (record_flow),
        .record_consumer   (record_consumer),
        .record_number     (record_number),
        .release_last      (release_last),
        .complete_valid    (complete_valid),
        .complete_consumer (complete_consumer),
        .complete_number   (complete_number),
        .pair              (cache_pair),
        .land_dropped      (land_dropped),
        .head_valid        (head_valid),
        .head_type         (head_type),
        .head_flow         (head_flow),
        .head_pinned       (head_pinned),
        .head_consumer     (head_consumer),
        .head_same         (head_same)
    );

    // Step the ring pointers. A size of 128 wraps at base itself.
    wire [6:0] ring_end;
    wire [6:0] head_step;
    wire [6:0] fetch_step;

    assign ring_end = base + size;
    assign head_step = (head + 7'd1 == ring_end) ? base : head + 7'd1;
    assign fetch_step = (fetch + 7'd1 == ring_end) ? base : fetch + 7'd1;

    wire head_ordered;

    assign head_ordered = head_type == ORDERED;

    // The ring base is zero in reset, so a reset restarts the pointers like
    // a ring write
    always @(posedge clk) begin
        if (reset | ring_write) begin
            head <= ring_base;
            fetch <= ring_base;
        end else begin
            if (picked) begin
                head <= head_step;
            end
            if (land_dropped) begin
                fetch <= land_slot;
            end else if (fetch_issue) begin
                fetch <= fetch_step;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 8'd0;
            pending <= 3'd0;
            sequence_number <= 9'd0;
        end else begin
            count <= count + {7'd0, enqueue} - {7'd0, picked};
            pending <= pending + {2'd0, fetch_issue} - {2'd0, picked} - {2'd0, land_dropped};
            if (picked & head_ordered) begin
                sequence_number <= sequence_number + 9'd1;
            end
        end
    end

    // Ask for a read-ahead while fewer than three entries are on their way.
    // A queue that is drained fast, with two of them still in flight, may
    // ask for a fourth, so that it can be picked in every cycle.
    assign fetch_request = (count > {5'd0, pending}) & (pending < 3'd3);
    assign fetch_fourth = (count > 8'd3) & (pending == 3'd3) & ~cache_pair;

    // Consumers that may take the head. A pick recorded in the previous
    // cycle reaches the cached pins one cycle late. When it took the entry
    // ahead of the head in this queue and the flows match, the head follows
    // its consumer now. A head of the same flow in another queue waits for
    // one cycle, which keeps the flow compare out of the pick.
    wire        head_atomic;
    wire        follow;
    wire        wait_pin;
    wire [31:0] pin_onehot;
    wire [31:0] pin_allowed;
    wire [31:0] allowed;
    wire [31:0] request;
    wire        queue_ready;

    assign head_atomic = head_type == ATOMIC;
    assign follow = record_atomic & record_here & head_same;
    assign wait_pin = record_atomic & ~follow & (head_flow == record_flow);
    assign pin_onehot = 32'd1 << head_consumer;
    assign pin_allowed = head_pinned ? pin_onehot : 32'hffffffff;
    assign allowed = ~head_atomic ? 32'hffffffff : (follow ? record_onehot : pin_allowed);
    assign request = eligible_row & room & allowed;
    assign queue_ready = head_valid & fifo_ready & (~head_ordered | reorder_ready) & (~head_atomic | (map_ready & ~wait_pin));
    assign eligible = queue_ready & (|request);

    // Choose the consumer after the last one picked
    camas_slice_index_arbiter #(
        .INDEX_WIDTH (5)
    ) u_consumer_arbiter (
        .request    (request),
        .after_last (consumer_after_last),
        .index      (consumer)
    );

endmodule
