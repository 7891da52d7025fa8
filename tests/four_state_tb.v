// Four-state reset bench

`timescale 1ns / 1ps

module four_state_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          enq_valid = 1'b0;
    reg  [159:0] enq_data = 160'd0;
    wire         crd_valid;
    wire [4:0]   crd_port;
    wire [7:0]   crd_queue;
    wire         dlv_valid;
    wire [4:0]   dlv_cq;
    wire [159:0] dlv_data;
    reg          cmp_valid = 1'b0;
    reg  [31:0]  cmp_token = 32'd0;
    reg          ring_clk = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [15:0]  ring_in_data = 16'd0;
    wire         ring_out_valid;
    wire [15:0]  ring_out_data;
    wire [16:0]  scan_out;

    camas_evs dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enq_valid      (enq_valid),
        .enq_data       (enq_data),
        .crd_valid      (crd_valid),
        .crd_port       (crd_port),
        .crd_queue      (crd_queue),
        .dlv_valid      (dlv_valid),
        .dlv_cq         (dlv_cq),
        .dlv_data       (dlv_data),
        .cmp_valid      (cmp_valid),
        .cmp_token      (cmp_token),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    // Clocks
    always #0.5555 clk = ~clk;

    initial begin
        #3.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Reset edges of each domain
    integer core_low_edges = 0;
    integer ring_low_edges = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n) begin
            core_low_edges = core_low_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_low_edges = ring_low_edges + 1;
        end
    end

    // Control signals of the core domain, by name
    localparam CORE_SIGNALS = 10;
    wire [CORE_SIGNALS-1:0] core_unknown;
    reg  [8*24-1:0] core_name [0:CORE_SIGNALS-1];

    assign core_unknown[0] = ^dlv_valid === 1'bx;
    assign core_unknown[1] = ^crd_valid === 1'bx;
    assign core_unknown[2] = ^dut.broadcast_valid === 1'bx;
    assign core_unknown[3] = ^dut.slice_valid === 1'bx;
    assign core_unknown[4] = ^dut.fifo_credit === 1'bx;
    assign core_unknown[5] = ^dut.rel_valid === 1'bx;
    assign core_unknown[6] = ^dut.rob_credit === 1'bx;
    assign core_unknown[7] = ^dut.delivery_crd_valid === 1'bx;
    assign core_unknown[8] = ^scan_out === 1'bx;
    assign core_unknown[9] = (dlv_valid === 1'b1 && ^{dlv_cq, dlv_data} === 1'bx) ||
                             (crd_valid === 1'b1 && ^{crd_port, crd_queue} === 1'bx);

    initial begin
        core_name[0] = "dlv_valid";
        core_name[1] = "crd_valid";
        core_name[2] = "slice enq_valid";
        core_name[3] = "slice out_valid";
        core_name[4] = "fifo_credit";
        core_name[5] = "rel_valid";
        core_name[6] = "rob_credit";
        core_name[7] = "delivery crd_valid";
        core_name[8] = "scan_out";
        core_name[9] = "dlv or crd data";
    end

    // Ring segments 0 to 5 and the ring output
    wire [6:0] ring_unknown;
    genvar segment;

    generate
        for (segment = 0; segment < 6; segment = segment + 1) begin : ring_segment
            assign ring_unknown[segment] = ^dut.ring_valid[segment] === 1'bx;
        end
    endgenerate

    assign ring_unknown[6] = ^ring_out_valid === 1'bx || (ring_out_valid === 1'b1 && ^ring_out_data === 1'bx);

    // Count unknown samples from edge A3 of each domain on
    integer unknown_samples = 0;
    integer first_report [0:16];
    integer index;

    initial begin
        for (index = 0; index < 17; index = index + 1) begin
            first_report[index] = 0;
        end
    end

    always @(negedge clk) begin
        if (core_low_edges >= 4) begin
            for (index = 0; index < CORE_SIGNALS; index = index + 1) begin
                if (core_unknown[index]) begin
                    unknown_samples = unknown_samples + 1;
                    if (!first_report[index]) begin
                        first_report[index] = 1;
                        $display("ERROR %0s is unknown at %0.3f ns, cycle %0d", core_name[index], $realtime, cycle);
                    end
                end
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_low_edges >= 4) begin
            for (index = 0; index < 7; index = index + 1) begin
                if (ring_unknown[index]) begin
                    unknown_samples = unknown_samples + 1;
                    if (!first_report[CORE_SIGNALS + index]) begin
                        first_report[CORE_SIGNALS + index] = 1;
                        if (index < 6) begin
                            $display("ERROR ring segment %0d valid is unknown at %0.3f ns", index, $realtime);
                        end else begin
                            $display("ERROR ring_out is unknown at %0.3f ns", $realtime);
                        end
                    end
                end
            end
        end
    end

    // Ring host, one request at a time
    reg [15:0] response_header;
    reg [15:0] response_data;
    integer ring_errors = 0;
    integer wait_cycles;

    task ring_write(input [2:0] node, input [10:0] address, input [15:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = {2'd1, node, address};
            @(negedge ring_clk);
            ring_in_data = data;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            wait_cycles = 0;
            while (ring_out_valid !== 1'b1 && wait_cycles < 200) begin
                @(negedge ring_clk);
                wait_cycles = wait_cycles + 1;
            end
            response_header = ring_out_data;
            @(negedge ring_clk);
            response_data = ring_out_data;
            if (wait_cycles >= 200 || response_header[15:14] != 2'd2) begin
                ring_errors = ring_errors + 1;
                $display("ERROR write of 0x%04h to node %0d address 0x%03h got header 0x%04h", data, node, address,
                         response_header);
            end
        end
    endtask

    // Consumers return each token a few cycles after its delivery
    reg [31:0] tokens [0:63];
    integer token_due [0:63];
    integer tokens_in = 0;
    integer tokens_out = 0;
    integer deliveries = 0;
    integer credits = 0;

    always @(negedge clk) begin
        if (dlv_valid === 1'b1) begin
            tokens[tokens_in % 64] = {dlv_data[159:152], dlv_data[146:138], dlv_data[137:136], dlv_data[135:128], dlv_cq};
            token_due[tokens_in % 64] = cycle + 4;
            tokens_in = tokens_in + 1;
            deliveries = deliveries + 1;
        end
        if (crd_valid === 1'b1) begin
            credits = credits + 1;
        end
        cmp_valid = 1'b0;
        if (tokens_out < tokens_in && token_due[tokens_out % 64] <= cycle) begin
            cmp_valid = 1'b1;
            cmp_token = tokens[tokens_out % 64];
            tokens_out = tokens_out + 1;
        end
    end

    // Enqueue one entry in the next cycle
    task enqueue(input [5:0] queue, input [1:0] kind, input [8:0] flow, input [4:0] port);
        begin
            @(negedge clk);
            enq_valid = 1'b1;
            enq_data = {8'h5a, port, flow, kind, 2'd0, queue, {4{32'h600d0000 | deliveries}}};
            @(negedge clk);
            enq_valid = 1'b0;
        end
    endtask

    integer entry;
    integer idle_unknown;

    initial begin
        $display("four-state: reset of both domains");
        repeat (100) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (300) @(negedge clk);
        idle_unknown = unknown_samples;
        $display("four-state: %0d idle cycles after reset, %0d unknown samples", cycle - 100, idle_unknown);

        // Slice 0: queue 0 parallel to consumer 0, queue 1 atomic to consumer 1
        $display("four-state: configuring slice 0 over the ring");
        ring_write(3'd1, 11'h000, 16'h0800);
        ring_write(3'd1, 11'h001, 16'h0808);
        ring_write(3'd1, 11'h041, 16'h0001);
        ring_write(3'd1, 11'h080, 16'h0001);
        ring_write(3'd1, 11'h082, 16'h0002);
        ring_write(3'd1, 11'h100, 16'h0008);
        ring_write(3'd1, 11'h101, 16'h0008);
        $display("four-state: %0d ring writes failed", ring_errors);

        // Four parallel entries, then four atomic entries of two flows
        $display("four-state: enqueueing 8 entries at cycle %0d", cycle);
        for (entry = 0; entry < 4; entry = entry + 1) begin
            enqueue(6'd0, 2'd0, 9'd0, 5'd0);
        end
        for (entry = 0; entry < 4; entry = entry + 1) begin
            enqueue(6'd1, 2'd1, entry % 2, 5'd1);
        end
        repeat (300) @(negedge clk);
        $display("four-state: %0d deliveries, %0d credits, %0d tokens returned", deliveries, credits, tokens_out);

        if (unknown_samples == 0 && ring_errors == 0 && deliveries == 8 && credits == 8) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL: %0d unknown samples (%0d idle), %0d ring errors, %0d of 8 deliveries, %0d of 8 credits",
                     unknown_samples, idle_unknown, ring_errors, deliveries, credits);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #100000;
        $display("FOUR-STATE FAIL: watchdog at %0.3f ns", $realtime);
        $finish;
    end

endmodule
