// Slice output register

module camas_slice_output (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         record_valid,
    input  wire         record_ordered,
    input  wire [8:0]   record_sequence,
    input  wire [4:0]   record_consumer,
    input  wire [4:0]   record_successor,
    input  wire [159:0] entry,
    output reg          out_valid,
    output reg  [4:0]   out_cq,
    output reg  [4:0]   out_successor,
    output reg  [159:0] out_data
);

    // Follow the recorded pick while its ring slot is read
    reg       leave_valid;
    reg       leave_ordered;
    reg [8:0] leave_sequence;
    reg [4:0] leave_consumer;
    reg [4:0] leave_successor;

    always @(posedge clk) begin
        if (reset) begin
            leave_valid <= 1'b0;
            leave_ordered <= 1'b0;
            leave_sequence <= 9'd0;
            leave_consumer <= 5'd0;
            leave_successor <= 5'd0;
            out_valid <= 1'b0;
        end else begin
            leave_valid <= record_valid;
            if (record_valid) begin
                leave_ordered <= record_ordered;
                leave_sequence <= record_sequence;
                leave_consumer <= record_consumer;
                leave_successor <= record_successor;
            end
            out_valid <= leave_valid;
        end
    end

    // Hold the data outputs between picks
    wire output_clk;

    camas_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | leave_valid),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    // Stamp an ordered entry's sequence number into its flow field
    always @(posedge output_clk) begin
        if (reset) begin
            out_cq <= 5'd0;
            out_successor <= 5'd0;
            out_data <= 160'd0;
        end else begin
            out_cq <= leave_consumer;
            out_successor <= leave_successor;
            out_data <= {entry[159:147], leave_ordered ? leave_sequence : entry[146:138], entry[137:0]};
        end
    end

endmodule
