// Camas-EVS configuration sweep testbench

`timescale 1ns/1ps

module camas_sweep_tb;

    localparam int SLICES = 4;
    localparam int QUEUES = 24;
    localparam int QUEUE_TOTAL = SLICES * QUEUES;
    localparam int CONSUMERS = 32;
    localparam int RING_LIMIT = 16;
    localparam int DELIVERY_NODE = 3;

    localparam int PARALLEL = 0;
    localparam int ATOMIC = 1;
    localparam int ORDERED = 2;
    localparam int RELEASE = 3;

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

    // Scoreboard records

    class Ordered;
        logic [159:0] data;
        int           successor;
        bit           done;
    endclass

    class Outstanding;
        logic [159:0] data;
        int           slice_number;
        int           cycle;
        bit           is_release;
        Ordered       ordered;
    endclass

    // Run settings
    string test_name = "sweep_single";
    int    row_style = 0;
    int    rotation = 0;
    int    entries_per_queue = 16;
    int    token_percent = 70;
    int    share_spread = 7;
    int    release_spread = 4;
    real   period_ns = 1.111;
    real   core_period_ns = 10.0;
    real   core_high_ns = 5.0;
    int    ring_limit = RING_LIMIT;

    int    cycle = 0;
    int    errors = 0;
    string first_error = "";
    bit    traffic_on = 1'b0;
    int    ring_worst = 0;
    int    ring_worst_slow = 0;
    int    ring_accesses = 0;

    // Configuration as written
    int        queue_base [QUEUE_TOTAL];
    int        queue_size [QUEUE_TOTAL];
    int        queue_type [QUEUE_TOTAL];
    int        successor [QUEUE_TOTAL];
    bit [31:0] eligible [QUEUE_TOTAL];
    int        share [SLICES][CONSUMERS];
    int        release_share [CONSUMERS];

    // Producer and consumer state
    int           to_send [QUEUE_TOTAL];
    int           credit [QUEUE_TOTAL];
    logic [159:0] pending [QUEUE_TOTAL][$];
    int           sequence_next [QUEUE_TOTAL];
    Outstanding   owed [CONSUMERS][$];
    Ordered       release_order [$];
    int           slice_out [SLICES][CONSUMERS];
    int           release_out [CONSUMERS];
    int           flow_owner [SLICES][512];
    int           flow_count [SLICES][512];
    bit           credit_due = 1'b0;
    logic [4:0]   credit_port;
    logic [7:0]   credit_queue;
    int           serial = 0;
    int           delivered = 0;
    int           released = 0;
    int           last_progress = 0;
    logic [4:0]   last_cq = 5'd0;
    logic [159:0] last_data = 160'd0;
    logic [4:0]   last_port = 5'd0;
    logic [7:0]   last_queue = 8'd0;
    bit           read_back = 1'b0;

    task automatic error(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
        if (errors == 1) begin
            first_error = $sformatf("cycle %0d: %s", cycle, text);
        end
        if (errors >= 10) begin
            finish_run();
        end
    endtask

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL test=%s: %0d errors, first at %s", test_name, errors, first_error);
        end
        $finish;
    endtask

    // Clocks

    // Run the core clock at the 10 ns shift period while the ring is busy, because a ring access
    // costs over a hundred core cycles at 1.111 ns and the sweep makes some fifteen hundred of them.
    // The 16-cycle response bound holds only at the functional period, so it is relaxed meanwhile.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(core_high_ns) clk = 1'b1;
            #(core_period_ns - core_high_ns) clk = 1'b0;
        end
    end

    task automatic set_core_period(input real period);
        @(negedge clk);
        core_period_ns = period;
        core_high_ns = $floor(period * 500.0) / 1000.0;
        ring_limit = period > period_ns * 1.01 ? RING_LIMIT + 8 : RING_LIMIT;
    endtask

    initial begin
        #3.7;
        forever begin
            #5.0 ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Watchdog
    initial begin
        #600us;
        error("watchdog expired after 600 us of simulated time");
        finish_run();
    end

    // Ring host

    task automatic ring_access(input int kind, input int node, input int address, input int data, output logic [15:0] value);
        logic [15:0] header;
        logic [15:0] wanted;
        int waited;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {kind[1:0], node[2:0], address[10:0]};
        @(negedge ring_clk);
        ring_in_data = kind == 1 ? data[15:0] : 16'd0;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        waited = 2;
        while (!ring_out_valid && waited <= ring_limit + 4) begin
            @(negedge ring_clk);
            waited++;
        end
        if (!ring_out_valid) begin
            error($sformatf("no ring response for node %0d address 0x%03h", node, address));
            value = 16'hxxxx;
            return;
        end
        header = ring_out_data;
        @(negedge ring_clk);
        value = ring_out_data;
        if (!ring_out_valid) begin
            error($sformatf("ring response header 0x%04h without its data flit", header));
        end
        if (ring_limit == RING_LIMIT) begin
            ring_worst = waited > ring_worst ? waited : ring_worst;
        end else begin
            ring_worst_slow = waited > ring_worst_slow ? waited : ring_worst_slow;
        end
        ring_accesses++;
        wanted = {2'd2, 3'd0, address[10:0]};
        if (waited > ring_limit) begin
            error($sformatf("ring response for node %0d address 0x%03h after %0d ring cycles", node, address, waited));
        end
        if (header !== wanted) begin
            error($sformatf("node %0d address 0x%03h: response header 0x%04h, expected 0x%04h", node, address, header,
                            wanted));
        end else if (kind == 1 && value !== 16'd0) begin
            error($sformatf("node %0d address 0x%03h: write response data 0x%04h", node, address, value));
        end
    endtask

    task automatic reg_write(input int node, input int address, input int data);
        logic [15:0] value;
        ring_access(1, node, address, data, value);
    endtask

    task automatic reg_expect(input int node, input int address, input int wanted, input string name);
        logic [15:0] value;
        ring_access(0, node, address, 0, value);
        if (value !== wanted[15:0]) begin
            error($sformatf("%s (node %0d 0x%03h) reads 0x%04h, expected 0x%04h", name, node, address, value,
                            wanted[15:0]));
        end
    endtask

    function automatic int node_of(input int slice_number);
        return slice_number < 2 ? slice_number + 1 : slice_number + 2;
    endfunction

    // Configuration plan

    function automatic bit [31:0] make_row(input int slice_number, input int index);
        bit [31:0] row;
        int first;
        first = (index * 5 + slice_number * 9 + rotation * 3) % CONSUMERS;
        case (row_style)
            0: row = 32'd1 << first;
            1: row = (32'd1 << first) | (32'd1 << ((first + 16 + slice_number) % CONSUMERS));
            default: begin
                row = $urandom;
                row = row & $urandom;
                row[first] = 1'b1;
            end
        endcase
        return row;
    endfunction

    task automatic plan_configuration();
        int base;
        for (int s = 0; s < SLICES; s++) begin
            base = 0;
            for (int q = 0; q < QUEUES; q++) begin
                int number;
                number = s * QUEUES + q;
                case (rotation)
                    1: queue_size[number] = q % 2 ? 2 : 6;
                    3: queue_size[number] = q % 4 ? 1 : 13;
                    default: queue_size[number] = 4;
                endcase
                queue_base[number] = base;
                base += queue_size[number];
                queue_type[number] = (q + s + rotation) % 3;
                successor[number] = (q * 7 + s * 3 + rotation) % CONSUMERS;
                eligible[number] = make_row(s, q);
                to_send[number] = entries_per_queue;
                credit[number] = queue_size[number];
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                share[s][c] = 1 + (c + s * 3 + rotation) % share_spread;
            end
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            release_share[c] = 1 + (c + rotation) % release_spread;
        end
    endtask

    function automatic int qring_value(input int number);
        return (queue_size[number] << 8) | queue_base[number];
    endfunction

    function automatic int qcfg_value(input int number);
        return (successor[number] << 8) | queue_type[number];
    endfunction

    // Write every queue, share and release share
    task automatic write_configuration();
        for (int s = 0; s < SLICES; s++) begin
            for (int q = 0; q < QUEUES; q++) begin
                int number;
                number = s * QUEUES + q;
                reg_write(node_of(s), 'h000 + q, qring_value(number));
                reg_write(node_of(s), 'h040 + q, qcfg_value(number));
                reg_write(node_of(s), 'h080 + 2 * q, eligible[number][15:0]);
                reg_write(node_of(s), 'h081 + 2 * q, eligible[number][31:16]);
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                reg_write(node_of(s), 'h100 + c, share[s][c]);
            end
            reg_write(node_of(s), 'h120, 32);
            $display("configured slice %0d at cycle %0d", s, cycle);
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            reg_write(DELIVERY_NODE, 'h000 + c, release_share[c]);
        end
    endtask

    // Read every written register back
    task automatic read_configuration();
        for (int s = 0; s < SLICES; s++) begin
            for (int q = 0; q < QUEUES; q++) begin
                int number;
                number = s * QUEUES + q;
                reg_expect(node_of(s), 'h000 + q, qring_value(number), $sformatf("slice %0d QRING %0d", s, q));
                reg_expect(node_of(s), 'h040 + q, qcfg_value(number), $sformatf("slice %0d QCFG %0d", s, q));
                reg_expect(node_of(s), 'h080 + 2 * q, eligible[number][15:0], $sformatf("slice %0d ELIG %0d low", s, q));
                reg_expect(node_of(s), 'h081 + 2 * q, eligible[number][31:16], $sformatf("slice %0d ELIG %0d high", s, q));
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                reg_expect(node_of(s), 'h100 + c, share[s][c], $sformatf("slice %0d SHARE %0d", s, c));
            end
            reg_expect(node_of(s), 'h120, 32, $sformatf("slice %0d ROBSHR", s));
            reg_expect(node_of(s), 'h123, QUEUES, $sformatf("slice %0d PARAM", s));
            $display("read back slice %0d at cycle %0d", s, cycle);
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            reg_expect(DELIVERY_NODE, 'h000 + c, release_share[c], $sformatf("RELSHR %0d", c));
        end
    endtask

    // Check the error registers
    task automatic read_errors();
        for (int s = 0; s < SLICES; s++) begin
            reg_expect(node_of(s), 'h121, 0, $sformatf("slice %0d ERROR", s));
            reg_expect(node_of(s), 'h122, 0, $sformatf("slice %0d DROPS", s));
        end
        reg_expect(DELIVERY_NODE, 'h020, 0, "STATUS");
        reg_expect(DELIVERY_NODE, 'h021, 0, "delivery ERROR");
    endtask

    // Check that every count has returned to zero
    task automatic read_idle_state();
        for (int s = 0; s < SLICES; s++) begin
            for (int c = 0; c < CONSUMERS; c++) begin
                reg_expect(node_of(s), 'h140 + c, 0, $sformatf("slice %0d INFLT %0d", s, c));
            end
        end
        reg_expect(DELIVERY_NODE, 'h022, 0, "ROBCNT");
        for (int c = 0; c < CONSUMERS; c++) begin
            reg_expect(DELIVERY_NODE, 'h040 + c, 0, $sformatf("HISTCNT %0d", c));
        end
    endtask

    // Core side

    function automatic logic [159:0] make_entry(input int number);
        logic [159:0] data;
        int flow;
        flow = queue_type[number] == ATOMIC ? $urandom % 12 : $urandom % 512;
        serial++;
        data[127:0] = {serial[31:0], 32'($urandom), 32'($urandom), 32'($urandom)};
        data[135:128] = queue_of(number);
        data[137:136] = queue_type[number][1:0];
        data[146:138] = flow[8:0];
        data[151:147] = 5'($urandom);
        data[159:152] = 8'($urandom);
        return data;
    endfunction

    function automatic int number_of(input logic [7:0] queue);
        return queue[7:6] * QUEUES + queue[5:0];
    endfunction

    function automatic logic [7:0] queue_of(input int number);
        return {2'(number / QUEUES), 6'(number % QUEUES)};
    endfunction

    task automatic observe_credit();
        if (credit_due) begin
            if (crd_valid !== 1'b1 || crd_port !== credit_port || crd_queue !== credit_queue) begin
                error($sformatf("credit %b port %0d queue 0x%02h, expected port %0d queue 0x%02h", crd_valid, crd_port,
                                crd_queue, credit_port, credit_queue));
            end else begin
                credit[number_of(crd_queue)]++;
            end
        end else if (crd_valid !== 1'b0) begin
            error($sformatf("credit for port %0d queue 0x%02h with no first delivery before it", crd_port, crd_queue));
        end
        credit_due = 1'b0;
    endtask

    task automatic observe_first(input int consumer, input logic [159:0] data);
        Outstanding record;
        logic [159:0] wanted;
        int number;
        int slice_number;
        int flow;
        if (data[133:133] !== 1'b0 || data[132:128] === 5'bx) begin
            error($sformatf("delivery with queue 0x%02h", data[135:128]));
            return;
        end
        number = number_of(data[135:128]);
        slice_number = data[135:134];
        if (pending[number].size() == 0) begin
            error($sformatf("delivery from queue 0x%02h, which has no entry pending", data[135:128]));
            return;
        end
        wanted = pending[number].pop_front();
        if (queue_type[number] == ORDERED) begin
            wanted[146:138] = sequence_next[number][8:0];
            sequence_next[number]++;
        end
        if (data !== wanted) begin
            error($sformatf("queue 0x%02h delivered %h, expected %h", data[135:128], data, wanted));
        end
        if (!eligible[number][consumer]) begin
            error($sformatf("queue 0x%02h delivered to consumer %0d outside its row 0x%08h", data[135:128], consumer,
                            eligible[number]));
        end
        slice_out[slice_number][consumer]++;
        if (slice_out[slice_number][consumer] > share[slice_number][consumer]) begin
            error($sformatf("slice %0d has %0d deliveries out at consumer %0d, share %0d", slice_number,
                            slice_out[slice_number][consumer], consumer, share[slice_number][consumer]));
        end
        if (queue_type[number] == ATOMIC) begin
            flow = data[146:138];
            if (flow_count[slice_number][flow] > 0 && flow_owner[slice_number][flow] != consumer) begin
                error($sformatf("atomic flow %0d of slice %0d delivered to consumer %0d while out at consumer %0d", flow,
                                slice_number, consumer, flow_owner[slice_number][flow]));
            end
            flow_owner[slice_number][flow] = consumer;
            flow_count[slice_number][flow]++;
        end
        record = new;
        record.data = data;
        record.slice_number = slice_number;
        record.cycle = cycle;
        record.is_release = 1'b0;
        record.ordered = null;
        if (queue_type[number] == ORDERED) begin
            record.ordered = new;
            record.ordered.data = data;
            record.ordered.data[137:136] = 2'd3;
            record.ordered.successor = successor[number];
            record.ordered.done = 1'b0;
            release_order.push_back(record.ordered);
        end
        owed[consumer].push_back(record);
        credit_due = 1'b1;
        credit_port = data[151:147];
        credit_queue = data[135:128];
        delivered++;
    endtask

    task automatic observe_release(input int consumer, input logic [159:0] data);
        Outstanding record;
        Ordered head;
        if (release_order.size() == 0) begin
            error($sformatf("release %h with no ordered entry waiting", data));
            return;
        end
        head = release_order.pop_front();
        if (data !== head.data) begin
            error($sformatf("release %h, expected %h", data, head.data));
        end
        if (!head.done) begin
            error($sformatf("release of queue 0x%02h before the token of its first delivery", data[135:128]));
        end
        if (consumer != head.successor) begin
            error($sformatf("release of queue 0x%02h to consumer %0d, successor is %0d", data[135:128], consumer,
                            head.successor));
        end
        release_out[consumer]++;
        if (release_out[consumer] > release_share[consumer]) begin
            error($sformatf("%0d releases out at consumer %0d, RELSHR %0d", release_out[consumer], consumer,
                            release_share[consumer]));
        end
        record = new;
        record.data = data;
        record.cycle = cycle;
        record.is_release = 1'b1;
        record.ordered = null;
        owed[consumer].push_back(record);
        released++;
    endtask

    // Return one token from a consumer with a delivery that is at least a cycle old
    task automatic drive_token();
        Outstanding record;
        int start;
        int consumer;
        cmp_valid = 1'b0;
        cmp_token = 32'($urandom);
        if ($urandom % 100 >= token_percent) begin
            return;
        end
        start = $urandom % CONSUMERS;
        for (int k = 0; k < CONSUMERS; k++) begin
            consumer = (start + k) % CONSUMERS;
            if (owed[consumer].size() > 0 && owed[consumer][0].cycle < cycle) begin
                record = owed[consumer].pop_front();
                cmp_valid = 1'b1;
                cmp_token = {record.data[159:152], record.data[146:138], record.data[137:136], record.data[135:128],
                             consumer[4:0]};
                if (record.is_release) begin
                    release_out[consumer]--;
                end else begin
                    slice_out[record.slice_number][consumer]--;
                    if (record.data[137:136] == ATOMIC) begin
                        flow_count[record.slice_number][record.data[146:138]]--;
                    end
                    if (record.ordered != null) begin
                        record.ordered.done = 1'b1;
                    end
                end
                return;
            end
        end
    endtask

    // Send one entry to a queue with entries left and a credit
    task automatic drive_enqueue();
        int start;
        int number;
        enq_valid = 1'b0;
        enq_data = {5{32'($urandom)}};
        if (!traffic_on || $urandom % 100 >= 85) begin
            return;
        end
        start = $urandom % QUEUE_TOTAL;
        for (int k = 0; k < QUEUE_TOTAL; k++) begin
            number = (start + k) % QUEUE_TOTAL;
            if (to_send[number] > 0 && credit[number] > 0) begin
                enq_valid = 1'b1;
                enq_data = make_entry(number);
                pending[number].push_back(enq_data);
                to_send[number]--;
                credit[number]--;
                return;
            end
        end
    endtask

    // Check that idle outputs keep their last value
    task automatic check_idle_outputs();
        if (!dlv_valid && (dlv_cq !== last_cq || dlv_data !== last_data)) begin
            error("dlv_cq or dlv_data changed while dlv_valid is 0");
        end
        if (!crd_valid && (crd_port !== last_port || crd_queue !== last_queue)) begin
            error("crd_port or crd_queue changed while crd_valid is 0");
        end
        last_cq = dlv_cq;
        last_data = dlv_data;
        last_port = crd_port;
        last_queue = crd_queue;
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            check_idle_outputs();
            observe_credit();
            if (dlv_valid === 1'b1) begin
                last_progress = cycle;
                if (owed[dlv_cq].size() >= 32) begin
                    error($sformatf("consumer %0d receives a delivery with 32 outstanding", dlv_cq));
                end
                if (dlv_data[137:136] == RELEASE) begin
                    observe_release(dlv_cq, dlv_data);
                end else begin
                    observe_first(dlv_cq, dlv_data);
                end
            end else if (dlv_valid !== 1'b0) begin
                error("dlv_valid is unknown");
            end
            drive_token();
            drive_enqueue();
        end
    end

    // Runs

    function automatic bit all_done();
        if (release_order.size() > 0) begin
            return 1'b0;
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            if (owed[c].size() > 0) begin
                return 1'b0;
            end
        end
        for (int number = 0; number < QUEUE_TOTAL; number++) begin
            if (to_send[number] > 0 || pending[number].size() > 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic run_traffic();
        int stalled;
        $display("traffic starts at cycle %0d, %0d entries per queue", cycle, entries_per_queue);
        last_progress = cycle;
        traffic_on = 1'b1;
        while (!all_done()) begin
            repeat (64) @(posedge clk);
            if (cycle - last_progress > 4000) begin
                for (int number = 0; number < QUEUE_TOTAL; number++) begin
                    if (to_send[number] > 0 || pending[number].size() > 0) begin
                        $display("queue 0x%02h: %0d to send, %0d pending, %0d credits", queue_of(number),
                                 to_send[number], pending[number].size(), credit[number]);
                    end
                end
                error($sformatf("no delivery for 4000 cycles, %0d releases waiting", release_order.size()));
                finish_run();
            end
        end
        traffic_on = 1'b0;
        repeat (16) @(posedge clk);
        $display("traffic done at cycle %0d: %0d first deliveries, %0d releases", cycle, delivered, released);
        for (int number = 0; number < QUEUE_TOTAL; number++) begin
            if (credit[number] != queue_size[number]) begin
                error($sformatf("queue 0x%02h holds %0d credits after the drain, expected %0d",
                                queue_of(number), credit[number], queue_size[number]));
            end
        end
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "sweep_single": begin
                row_style = 0;
                rotation = 0;
                read_back = 1'b1;
            end
            "sweep_pairs": begin
                row_style = 1;
                rotation = 1;
            end
            "sweep_wide": begin
                row_style = 2;
                rotation = 2;
                token_percent = 45;
            end
            "sweep_shares": begin
                row_style = 2;
                rotation = 3;
                token_percent = 30;
                share_spread = 2;
                release_spread = 1;
            end
            default: begin
                error($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        $display("test %s", test_name);

        // Reset both domains
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (8) @(posedge ring_clk);

        plan_configuration();
        set_core_period(10.0);
        write_configuration();
        if (read_back) begin
            read_configuration();
        end
        set_core_period(period_ns);
        reg_expect(0, 'h000, 'hCE01, "ID");
        run_traffic();
        read_errors();
        if (read_back) begin
            set_core_period(10.0);
            read_idle_state();
        end
        $display("%0d ring accesses, longest response %0d ring cycles at %.3f ns and %0d at 10 ns", ring_accesses,
                 ring_worst, period_ns, ring_worst_slow);
        finish_run();
    end

endmodule
