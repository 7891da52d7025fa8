// Reorder buffer

module camas_delivery_reorder (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         allocate,
    output reg  [6:0]   tail,
    output wire         full,
    output reg  [7:0]   count,
    input  wire         write_valid,
    input  wire [6:0]   write_slot,
    input  wire [159:0] write_data,
    input  wire [4:0]   write_successor,
    input  wire [1:0]   write_slice,
    input  wire         done_valid,
    input  wire [6:0]   done_slot,
    input  wire         release_candidate,
    input  wire         release_taken,
    output reg          release_valid,
    output reg  [4:0]   release_cq,
    output wire [159:0] release_data,
    output reg  [3:0]   rob_credit
);

    reg  [6:0]   head;
    reg  [127:0] done;
    reg  [127:0] done_next;
    reg          read_pending;
    reg          read_half;
    wire         read_enable;
    wire         retire;

    // Retire the oldest slot once it is done and the release register is
    // free at the edge that loads its data. The macros are read as soon as
    // the waiting release is a candidate, which keeps the late grant away
    // from their clock gates. A read whose release then loses the merge is
    // simply repeated.
    assign read_enable = done[head] & ~read_pending & (~release_valid | release_candidate);
    assign retire = read_enable & (~release_valid | release_taken);
    assign full = count[7];

    // Mark completed slots and clear the retiring one
    integer slot;

    always @* begin
        for (slot = 0; slot < 128; slot = slot + 1) begin
            done_next[slot] = (done[slot] | (done_valid & (done_slot == slot[6:0]))) & ~(retire & (head == slot[6:0]));
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head <= 7'd0;
            tail <= 7'd0;
            count <= 8'd0;
            done <= 128'd0;
            read_pending <= 1'b0;
            read_half <= 1'b0;
        end else begin
            if (allocate) begin
                tail <= tail + 7'd1;
            end
            if (retire) begin
                head <= head + 7'd1;
            end
            if (allocate & ~retire) begin
                count <= count + 8'd1;
            end else if (retire & ~allocate) begin
                count <= count - 8'd1;
            end
            done <= done_next;
            read_pending <= retire;
            read_half <= head[0];
        end
    end

    // Slot data and state
    wire [191:0] read_words;
    wire [63:0]  state_words;
    wire [31:0]  write_state;
    wire [63:0]  state_mask;

    assign write_state = {25'd0, write_slice, write_successor};
    assign state_mask = write_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    camas_rf_128x64 u_reorder_data0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (head),
        .read_data    (read_words[63:0]),
        .write_enable (write_valid),
        .write_addr   (write_slot),
        .write_data   (write_data[63:0]),
        .write_mask   ({64{1'b1}})
    );

    camas_rf_128x64 u_reorder_data1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (head),
        .read_data    (read_words[127:64]),
        .write_enable (write_valid),
        .write_addr   (write_slot),
        .write_data   (write_data[127:64]),
        .write_mask   ({64{1'b1}})
    );

    camas_rf_128x64 u_reorder_data2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (head),
        .read_data    (read_words[191:128]),
        .write_enable (write_valid),
        .write_addr   (write_slot),
        .write_data   ({32'd0, write_data[159:128]}),
        .write_mask   ({64{1'b1}})
    );

    camas_rf_64x64 u_reorder_state (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_enable  (read_enable),
        .read_addr    (head[6:1]),
        .read_data    (state_words),
        .write_enable (write_valid),
        .write_addr   (write_slot[6:1]),
        .write_data   ({write_state, write_state}),
        .write_mask   (state_mask)
    );

    // Load the release register and return the reorder credit
    wire [31:0]  read_state;
    reg  [157:0] release_word;
    wire         release_clk;

    assign read_state = read_half ? state_words[63:32] : state_words[31:0];

    camas_clock_gate u_release_gate (
        .clk       (clk),
        .enable    (read_pending | reset),
        .scan_en   (scan_en),
        .gated_clk (release_clk)
    );

    always @(posedge release_clk) begin
        if (reset) begin
            release_cq <= 5'd0;
            release_word <= 158'd0;
        end else begin
            release_cq <= read_state[4:0];
            release_word <= {read_words[159:138], read_words[135:0]};
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            release_valid <= 1'b0;
            rob_credit <= 4'd0;
        end else begin
            release_valid <= read_pending | (release_valid & ~release_taken);
            rob_credit <= {4{read_pending}} & (4'd1 << read_state[6:5]);
        end
    end

    // A release goes out with type 3
    assign release_data = {release_word[157:136], 2'b11, release_word[135:0]};

endmodule
