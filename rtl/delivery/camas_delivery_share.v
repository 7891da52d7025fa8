// Release share counters

module camas_delivery_share (
    input  wire         clk,
    input  wire         reset,
    input  wire [191:0] share,
    input  wire [4:0]   release_cq,
    input  wire         release_taken,
    input  wire         release_done,
    input  wire [4:0]   release_done_cq,
    output wire         release_allowed
);

    wire [31:0] below_share;

    // Count the releases in flight at each consumer
    genvar consumer;
    generate
        for (consumer = 0; consumer < 32; consumer = consumer + 1) begin : g_count
            localparam [4:0] ID = consumer;

            reg  [5:0] count;
            wire       increment;
            wire       decrement;

            assign increment = release_taken & (release_cq == ID);
            assign decrement = release_done & (release_done_cq == ID);

            always @(posedge clk) begin
                if (reset) begin
                    count <= 6'd0;
                end else if (increment & ~decrement) begin
                    count <= count + 6'd1;
                end else if (decrement & ~increment) begin
                    count <= count - 6'd1;
                end
            end

            assign below_share[consumer] = count < share[6*consumer +: 6];
        end
    endgenerate

    // Compare every consumer ahead of the lookup, to keep the release
    // register's consumer off a wide multiplexer.
    assign release_allowed = below_share[release_cq];

endmodule
