// Per-consumer pick and completion counters

module camas_slice_consumers (
    input  wire             clk,
    input  wire             reset,
    input  wire             record_valid,
    input  wire [31:0]      last_consumer_onehot,
    input  wire             complete_valid,
    input  wire [4:0]       complete_consumer,
    input  wire [31:0]      share_write,
    input  wire [5:0]       share_data,
    input  wire [5:0]       flight_selected,
    output wire [31:0]      room,
    output wire [31:0]      busy,
    output wire [10:0]      record_number,
    output wire [5:0]       complete_low,
    output wire [32*11-1:0] completion_next,
    output wire [32*11-1:0] pick_count,
    output wire [32*6-1:0]  pick_low,
    output wire [32*6-1:0]  completion_low,
    output wire [32*6-1:0]  margin_low
);

    // Number the recorded pick and the arriving completion
    wire [32*11-1:0] completion_count;
    wire [10:0]      record_base;
    wire [10:0]      complete_base;
    wire [10:0]      complete_number;
    wire [31:0]      complete_onehot;

    assign complete_onehot = 32'd1 << complete_consumer;

    camas_slice_select #(
        .COUNT (32),
        .WIDTH (11)
    ) u_record_select (
        .select (last_consumer_onehot),
        .words  (pick_count),
        .word   (record_base)
    );

    camas_slice_select #(
        .COUNT (32),
        .WIDTH (11)
    ) u_complete_select (
        .select (complete_onehot),
        .words  (completion_count),
        .word   (complete_base)
    );

    assign record_number = record_base + 11'd1;
    assign complete_number = complete_base + 11'd1;
    assign complete_low = complete_number[5:0];

    // Every counter loads one of these two shared values, so the reset is
    // applied to them once instead of to each counter
    wire [10:0] record_load;
    wire [10:0] complete_load;

    assign record_load = reset ? 11'd0 : record_number;
    assign complete_load = reset ? 11'd0 : complete_number;

    // A share write sets the margin below the share to the new share less
    // the consumer's in-flight count, which the register block selects
    wire [6:0] written_margin;

    assign written_margin = {1'b0, share_data} - {1'b0, flight_selected};

    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_consumer
            reg  [10:0] picks;
            reg  [10:0] completions;
            reg  [6:0]  room_margin;
            reg         room_now;
            reg         room_after;

            wire        picked;
            wire        completed;
            wire [10:0] completions_next;
            wire [6:0]  margin_base;
            wire [6:0]  margin_next;

            // Both counters move on the same edge. A pick is counted in the
            // cycle after it is made, so the room in that cycle comes from
            // the second flag.
            assign picked = record_valid & last_consumer_onehot[c];
            assign completed = complete_valid & complete_onehot[c];
            assign completions_next = completed ? complete_number : completions;
            assign margin_base = share_write[c] ? written_margin : room_margin;
            assign margin_next = margin_base - {6'd0, picked} + {6'd0, completed};

            always @(posedge clk) begin
                if (reset | picked) begin
                    picks <= record_load;
                end
                if (reset | completed) begin
                    completions <= complete_load;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    room_margin <= 7'd0;
                    room_now <= 1'b0;
                    room_after <= 1'b0;
                end else begin
                    room_margin <= margin_next;
                    room_now <= ~margin_next[6] & (margin_next[5:0] != 6'd0);
                    room_after <= ~margin_next[6] & (margin_next[5:1] != 5'd0);
                end
            end

            assign room[c] = picked ? room_after : room_now;
            assign busy[c] = picks[5:0] != completions_next[5:0];
            assign completion_next[11*c +: 11] = completions_next;
            assign completion_count[11*c +: 11] = completions;
            assign pick_count[11*c +: 11] = picks;
            assign pick_low[6*c +: 6] = picks[5:0];
            assign completion_low[6*c +: 6] = completions[5:0];
            assign margin_low[6*c +: 6] = room_margin[5:0];
        end
    endgenerate

endmodule
