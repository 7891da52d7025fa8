// Camas-EVS top level

module camas_evs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enq_valid,
    input  wire [159:0] enq_data,
    output wire         crd_valid,
    output wire [4:0]   crd_port,
    output wire [7:0]   crd_queue,
    output wire         dlv_valid,
    output wire [4:0]   dlv_cq,
    output wire [159:0] dlv_data,
    input  wire         cmp_valid,
    input  wire [31:0]  cmp_token,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    // Reset synchronizers
    wire core_reset_sync;
    wire ring_reset_sync;

    camas_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset_out  (core_reset_sync)
    );

    camas_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .reset_out  (ring_reset_sync)
    );

    // The partitions register the synchronized resets at their own boundary,
    // so the top's logic takes one register stage as well and leaves reset on
    // the same edge.
    reg core_reset;
    reg ring_reset;

    always @(posedge clk) begin
        core_reset <= core_reset_sync;
    end

    always @(posedge ring_clk) begin
        ring_reset <= ring_reset_sync;
    end

    // Enqueue ingest register
    reg         ingest_valid;
    reg [159:0] ingest_data;

    always @(posedge clk) begin
        if (core_reset) begin
            ingest_valid <= 1'b0;
            ingest_data <= 160'd0;
        end else begin
            ingest_valid <= enq_valid;
            if (enq_valid) begin
                ingest_data <= enq_data;
            end
        end
    end

    // Broadcast register, one valid bit per slice from header bits 7:6
    reg [3:0]   broadcast_valid;
    reg [159:0] broadcast_data;

    always @(posedge clk) begin
        if (core_reset) begin
            broadcast_valid <= 4'd0;
            broadcast_data <= 160'd0;
        end else begin
            broadcast_valid <= {4{ingest_valid}} & (4'd1 << ingest_data[135:134]);
            if (ingest_valid) begin
                broadcast_data <= ingest_data;
            end
        end
    end

    // Partition interconnect
    wire [3:0]   slice_valid;
    wire [19:0]  slice_cq;
    wire [19:0]  slice_successor;
    wire [639:0] slice_data;
    wire [3:0]   fifo_credit;
    wire [3:0]   rel_valid;
    wire [4:0]   rel_cq;
    wire [3:0]   rob_credit;
    wire         delivery_crd_valid;
    wire [4:0]   delivery_crd_port;
    wire [7:0]   delivery_crd_queue;

    // Ring segments, indexed by the node that drives them
    wire [5:0]   ring_valid;
    wire [95:0]  ring_data;

    // Ring scan chain through the partitions in ring order. Scan insertion
    // appends the top's own ring clock flops after the last partition and
    // stitches chain 15 from the top's core clock flops, so that chain's
    // ends stay open here.
    wire [4:0]   ring_chain;
    wire         scan_in_unused;

    assign scan_in_unused = scan_in[15];

    camas_slice u_slice0 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_sync),
        .ring_reset     (ring_reset_sync),
        .scan_en        (scan_en),
        .scan_in        ({scan_in[16], scan_in[2:0]}),
        .scan_out       ({ring_chain[0], scan_out[2:0]}),
        .enq_valid      (broadcast_valid[0]),
        .enq_data       (broadcast_data),
        .out_valid      (slice_valid[0]),
        .out_cq         (slice_cq[4:0]),
        .out_successor  (slice_successor[4:0]),
        .out_data       (slice_data[159:0]),
        .fifo_credit    (fifo_credit[0]),
        .rel_valid      (rel_valid[0]),
        .rel_cq         (rel_cq),
        .rob_credit     (rob_credit[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[15:0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[31:16])
    );

    camas_slice u_slice1 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_sync),
        .ring_reset     (ring_reset_sync),
        .scan_en        (scan_en),
        .scan_in        ({ring_chain[0], scan_in[5:3]}),
        .scan_out       ({ring_chain[1], scan_out[5:3]}),
        .enq_valid      (broadcast_valid[1]),
        .enq_data       (broadcast_data),
        .out_valid      (slice_valid[1]),
        .out_cq         (slice_cq[9:5]),
        .out_successor  (slice_successor[9:5]),
        .out_data       (slice_data[319:160]),
        .fifo_credit    (fifo_credit[1]),
        .rel_valid      (rel_valid[1]),
        .rel_cq         (rel_cq),
        .rob_credit     (rob_credit[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[31:16]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[47:32])
    );

    camas_delivery u_delivery (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (core_reset_sync),
        .ring_reset      (ring_reset_sync),
        .scan_en         (scan_en),
        .scan_in         ({ring_chain[1], scan_in[14:12]}),
        .scan_out        ({ring_chain[2], scan_out[14:12]}),
        .slice_valid     (slice_valid),
        .slice_cq        (slice_cq),
        .slice_successor (slice_successor),
        .slice_data      (slice_data),
        .fifo_credit     (fifo_credit),
        .rel_valid       (rel_valid),
        .rel_cq          (rel_cq),
        .rob_credit      (rob_credit),
        .dlv_valid       (dlv_valid),
        .dlv_cq          (dlv_cq),
        .dlv_data        (dlv_data),
        .cmp_valid       (cmp_valid),
        .cmp_token       (cmp_token),
        .crd_valid       (delivery_crd_valid),
        .crd_port        (delivery_crd_port),
        .crd_queue       (delivery_crd_queue),
        .ring_in_valid   (ring_valid[2]),
        .ring_in_data    (ring_data[47:32]),
        .ring_out_valid  (ring_valid[3]),
        .ring_out_data   (ring_data[63:48])
    );

    camas_slice u_slice2 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_sync),
        .ring_reset     (ring_reset_sync),
        .scan_en        (scan_en),
        .scan_in        ({ring_chain[2], scan_in[8:6]}),
        .scan_out       ({ring_chain[3], scan_out[8:6]}),
        .enq_valid      (broadcast_valid[2]),
        .enq_data       (broadcast_data),
        .out_valid      (slice_valid[2]),
        .out_cq         (slice_cq[14:10]),
        .out_successor  (slice_successor[14:10]),
        .out_data       (slice_data[479:320]),
        .fifo_credit    (fifo_credit[2]),
        .rel_valid      (rel_valid[2]),
        .rel_cq         (rel_cq),
        .rob_credit     (rob_credit[2]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[63:48]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[79:64])
    );

    camas_slice u_slice3 (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset_sync),
        .ring_reset     (ring_reset_sync),
        .scan_en        (scan_en),
        .scan_in        ({ring_chain[3], scan_in[11:9]}),
        .scan_out       ({ring_chain[4], scan_out[11:9]}),
        .enq_valid      (broadcast_valid[3]),
        .enq_data       (broadcast_data),
        .out_valid      (slice_valid[3]),
        .out_cq         (slice_cq[19:15]),
        .out_successor  (slice_successor[19:15]),
        .out_data       (slice_data[639:480]),
        .fifo_credit    (fifo_credit[3]),
        .rel_valid      (rel_valid[3]),
        .rel_cq         (rel_cq),
        .rob_credit     (rob_credit[3]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[79:64]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[95:80])
    );

    // Close the ring chain and tie off the top's own chain
    assign scan_out[16] = ring_chain[4];
    assign scan_out[15] = 1'b0;

    // Credit return output register
    reg       credit_valid;
    reg [4:0] credit_port;
    reg [7:0] credit_queue;

    always @(posedge clk) begin
        if (core_reset) begin
            credit_valid <= 1'b0;
            credit_port <= 5'd0;
            credit_queue <= 8'd0;
        end else begin
            credit_valid <= delivery_crd_valid;
            if (delivery_crd_valid) begin
                credit_port <= delivery_crd_port;
                credit_queue <= delivery_crd_queue;
            end
        end
    end

    assign crd_valid = credit_valid;
    assign crd_port = credit_port;
    assign crd_queue = credit_queue;

    // Top ring node and its registers
    wire        access_valid;
    wire        access_write;
    wire [10:0] access_addr;
    wire [15:0] access_wdata;
    reg  [15:0] access_rdata;
    reg         access_error;
    reg  [15:0] scratch;

    camas_ring_node u_ring_node (
        .clk            (clk),
        .core_reset     (core_reset),
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_data  (ring_data[15:0]),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .access_error   (access_error)
    );

    always @(posedge clk) begin
        if (core_reset) begin
            scratch <= 16'd0;
            access_rdata <= 16'd0;
            access_error <= 1'b0;
        end else if (access_valid) begin
            if (access_write && access_addr == 11'h001) begin
                scratch <= access_wdata;
            end
            case (access_addr)
                11'h000: access_rdata <= 16'hCE01;
                11'h001: access_rdata <= scratch;
                default: access_rdata <= 16'd0;
            endcase
            access_error <= (access_addr[10:1] != 10'd0) | (access_write & (access_addr == 11'h000));
        end
    end

    // Ring output register
    reg        ring_out_valid_reg;
    reg [15:0] ring_out_data_reg;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid_reg <= 1'b0;
            ring_out_data_reg <= 16'd0;
        end else begin
            ring_out_valid_reg <= ring_valid[5];
            if (ring_valid[5]) begin
                ring_out_data_reg <= ring_data[95:80];
            end
        end
    end

    assign ring_out_valid = ring_out_valid_reg;
    assign ring_out_data = ring_out_data_reg;

endmodule
