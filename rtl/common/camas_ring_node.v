// Configuration ring node

module camas_ring_node (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,
    output wire        access_valid,
    output wire        access_write,
    output wire [10:0] access_addr,
    output wire [15:0] access_wdata,
    input  wire [15:0] access_rdata,
    input  wire        access_error
);

    // Ring side state
    reg         data_phase;
    reg         consume_data;
    reg         header_taken;
    reg         request_held;
    reg         request_level;
    reg         response_pending;
    reg         response_data_next;
    reg         response_error;
    reg  [15:0] response_data;
    reg         skid_valid;
    reg  [15:0] skid_data;
    reg         out_valid;
    reg  [15:0] out_data;

    // Request registers, not reset
    reg         request_write;
    reg  [10:0] request_addr;
    reg  [15:0] request_wdata;

    // Core side state
    reg         access_active;
    reg         access_done;
    reg         ack_level;
    reg         armed;
    reg         core_error;
    reg  [15:0] core_data;

    wire        request_sync;
    wire        ack_sync;
    wire        request_clk;

    // Handshake synchronizers
    camas_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_sync)
    );

    camas_sync u_ack_sync (
        .clk      (ring_clk),
        .data_in  (ack_level),
        .data_out (ack_sync)
    );

    // Decode the incoming flit
    wire        flit_valid;
    wire        header_valid;
    wire        is_request;
    wire        for_node;
    wire        ring_idle;
    wire        take;
    wire        data_capture;
    wire        pass_valid;
    wire [15:0] pass_data;

    assign flit_valid = ring_in_valid & ~ring_reset;
    assign header_valid = flit_valid & ~data_phase;
    assign is_request = header_valid & ~ring_in_data[15];
    assign for_node = is_request & (ring_in_data[13:11] == 3'd0);
    assign ring_idle = ~(header_taken | request_held | request_level | response_pending | response_data_next);
    assign take = for_node & ring_idle;
    assign data_capture = header_taken & flit_valid;

    // A packet addressed here is removed from the ring whole, even when the
    // node is still busy and drops it.
    assign pass_valid = flit_valid & ~for_node & ~consume_data;
    assign pass_data = is_request ? {ring_in_data[15:14], ring_in_data[13:11] - 3'd1, ring_in_data[10:0]} : ring_in_data;

    // Track packets and the request. A taken request raises its level only
    // while the acknowledge is low, because after a ring reset the
    // acknowledge of an interrupted handshake can still be high.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            data_phase <= 1'b0;
            consume_data <= 1'b0;
            header_taken <= 1'b0;
            request_held <= 1'b0;
            request_level <= 1'b0;
        end else begin
            data_phase <= header_valid;
            consume_data <= for_node;
            header_taken <= take;
            request_held <= header_taken | (request_held & ack_sync);
            request_level <= (request_held | request_level) & ~ack_sync;
        end
    end

    // Load the request registers through their own clock gate. Their enable
    // is not forced on in reset: they keep an access that the core side has
    // already seen stable across a ring reset.
    camas_clock_gate u_request_gate (
        .clk       (ring_clk),
        .enable    (take | data_capture),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        if (take) begin
            request_write <= ring_in_data[14];
            request_addr <= ring_in_data[10:0];
        end
        request_wdata <= ring_in_data;
    end

    // Capture the response when the acknowledge arrives
    wire        send_header;
    wire [15:0] response_header;

    assign send_header = response_pending & ~skid_valid & ~pass_valid;
    assign response_header = {1'b1, response_error, 3'b000, request_addr};

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            response_pending <= 1'b0;
            response_data_next <= 1'b0;
            response_error <= 1'b0;
            response_data <= 16'd0;
        end else begin
            response_pending <= (request_level & ack_sync) | (response_pending & ~send_header);
            response_data_next <= send_header;
            if (request_level & ack_sync) begin
                response_error <= core_error;
                response_data <= core_data & {16{~core_error & ~request_write}};
            end
        end
    end

    // Drive the output register. The response goes out only into an empty
    // slot, and a flit that arrives behind its header waits one cycle in the
    // skid register, so passing traffic is delayed but never lost.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid <= 1'b0;
            out_data <= 16'd0;
            skid_valid <= 1'b0;
            skid_data <= 16'd0;
        end else if (skid_valid | response_data_next) begin
            out_valid <= 1'b1;
            out_data <= skid_valid ? skid_data : response_data;
            skid_valid <= pass_valid;
            if (pass_valid) begin
                skid_data <= pass_data;
            end
        end else if (send_header) begin
            out_valid <= 1'b1;
            out_data <= response_header;
        end else begin
            out_valid <= pass_valid;
            if (pass_valid) begin
                out_data <= pass_data;
            end
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

    // Perform the core access
    wire core_idle;
    wire start;
    wire refuse;

    assign core_idle = ~(access_active | access_done | ack_level);
    assign start = core_idle & request_sync;

    // A request level found high before the core side has seen it low since
    // its reset may be one that it has already served, so it gets an error
    // response and no access.
    assign refuse = start & ~armed;

    always @(posedge clk) begin
        if (core_reset) begin
            access_active <= 1'b0;
            access_done <= 1'b0;
            ack_level <= 1'b0;
            armed <= 1'b0;
        end else begin
            access_active <= start & armed;
            access_done <= access_active;
            ack_level <= access_done | refuse | (ack_level & request_sync);
            armed <= armed | ~request_sync;
        end
    end

    // Hold the response while the acknowledge crosses
    always @(posedge clk) begin
        if (core_reset) begin
            core_error <= 1'b0;
            core_data <= 16'd0;
        end else if (access_done) begin
            core_error <= access_error;
            core_data <= access_rdata;
        end else if (refuse) begin
            core_error <= 1'b1;
        end
    end

    assign access_valid = access_active;
    assign access_write = request_write;
    assign access_addr = request_addr;
    assign access_wdata = request_wdata;

endmodule
