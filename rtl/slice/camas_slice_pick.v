// Queue pick and pick record

module camas_slice_pick #(
    parameter QUEUES = 32
) (
    input  wire                clk,
    input  wire                reset,
    input  wire [QUEUES-1:0]   eligible,
    input  wire [QUEUES*5-1:0] consumer,
    input  wire [QUEUES*7-1:0] head,
    input  wire [QUEUES*2-1:0] head_type,
    input  wire [QUEUES*9-1:0] head_flow,
    input  wire [QUEUES*9-1:0] sequence_number,
    output wire [QUEUES-1:0]   grant,
    output wire                pick_valid,
    output reg  [QUEUES-1:0]   last_queue,
    output reg                 record_valid,
    output reg  [1:0]          record_type,
    output reg  [8:0]          record_flow,
    output reg  [8:0]          record_sequence,
    output reg  [6:0]          record_slot,
    output wire [4:0]          last_consumer,
    output reg  [31:0]         last_consumer_onehot,
    output wire [31:0]         consumer_after_last
);

    // Choose the queue after the last one picked
    camas_slice_arbiter #(
        .WIDTH (QUEUES)
    ) u_queue_arbiter (
        .request (eligible),
        .last    (last_queue),
        .grant   (grant),
        .granted (pick_valid)
    );

    // Take the picked queue's consumer and head
    wire [4:0] picked_consumer;
    wire [6:0] picked_slot;
    wire [1:0] picked_type;
    wire [8:0] picked_flow;
    wire [8:0] picked_sequence;

    camas_slice_select #(
        .COUNT (QUEUES),
        .WIDTH (5)
    ) u_consumer_select (
        .select (grant),
        .words  (consumer),
        .word   (picked_consumer)
    );

    camas_slice_select #(
        .COUNT (QUEUES),
        .WIDTH (7)
    ) u_head_select (
        .select (grant),
        .words  (head),
        .word   (picked_slot)
    );

    camas_slice_select #(
        .COUNT (QUEUES),
        .WIDTH (2)
    ) u_type_select (
        .select (grant),
        .words  (head_type),
        .word   (picked_type)
    );

    camas_slice_select #(
        .COUNT (QUEUES),
        .WIDTH (9)
    ) u_flow_select (
        .select (grant),
        .words  (head_flow),
        .word   (picked_flow)
    );

    camas_slice_select #(
        .COUNT (QUEUES),
        .WIDTH (9)
    ) u_sequence_select (
        .select (grant),
        .words  (sequence_number),
        .word   (picked_sequence)
    );

    // Record the pick for the next cycle, which reads its ring slot. The
    // last consumer is both the record's consumer and the consumer
    // round-robin pointer. It is kept one hot, because every queue decodes
    // it early in the next pick, and starts at 31 so that the first search
    // begins at consumer 0.
    always @(posedge clk) begin
        if (reset) begin
            last_queue <= {QUEUES{1'b0}};
            record_valid <= 1'b0;
            record_type <= 2'd0;
            record_flow <= 9'd0;
            record_sequence <= 9'd0;
            record_slot <= 7'd0;
            last_consumer_onehot <= 32'h80000000;
        end else begin
            record_valid <= pick_valid;
            if (pick_valid) begin
                last_queue <= grant;
                record_type <= picked_type;
                record_flow <= picked_flow;
                record_sequence <= picked_sequence;
                record_slot <= picked_slot;
                last_consumer_onehot <= 32'd1 << picked_consumer;
            end
        end
    end

    camas_slice_encode #(
        .WIDTH       (32),
        .INDEX_WIDTH (5)
    ) u_consumer_encode (
        .onehot (last_consumer_onehot),
        .index  (last_consumer)
    );

    // Mark the consumers after the last one for the consumer round-robin
    assign consumer_after_last = ~((last_consumer_onehot << 1) - 32'd1);

endmodule
