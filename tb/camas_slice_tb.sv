// Queue slice testbench

`timescale 1ns/1ps

module camas_slice_tb;

    localparam int QUEUES = 24;
    localparam int CONSUMERS = 32;
    localparam int SLOTS = 128;
    localparam int FIFO_DEPTH = 8;
    localparam int FLOWS = 512;

    localparam int PARALLEL = 0;
    localparam int ATOMIC = 1;
    localparam int ORDERED = 2;
    localparam int BAD_TYPE = 3;

    localparam int ADDR_QRING = 'h000;
    localparam int ADDR_QCFG = 'h040;
    localparam int ADDR_ELIG = 'h080;
    localparam int ADDR_SHARE = 'h100;
    localparam int ADDR_ROBSHR = 'h120;
    localparam int ADDR_ERROR = 'h121;
    localparam int ADDR_DROPS = 'h122;
    localparam int ADDR_PARAM = 'h123;
    localparam int ADDR_INFLT = 'h140;
    localparam int ADDR_QCOUNT = 'h180;

    localparam int KIND_READ = 0;
    localparam int KIND_WRITE = 1;
    localparam int KIND_RESPONSE = 2;
    localparam int KIND_ERROR = 3;

    localparam int DROP_MISSING = 0;
    localparam int DROP_FULL = 1;
    localparam int DROP_TYPE = 2;

    // Cycle counts between port events of the slice
    localparam int ENQUEUE_TO_DELIVERY = 8;
    localparam int PICK_TO_DELIVERY = 3;
    localparam int COMPLETION_TO_DELIVERY = 6;
    localparam int CREDIT_TO_DELIVERY = 5;
    localparam int MAP_CLEAR_TO_DELIVERY = 132;
    localparam int SETTLE_CYCLES = 4;

    // Ring cycles from a request header on ring_in to its response header on ring_out
    localparam int RING_LIMIT = 10;
    localparam int RING_SLOW_LIMIT = 24;

    // Design ports
    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          core_reset = 1'b1;
    reg          ring_reset = 1'b1;
    reg          scan_en = 1'b0;
    reg  [3:0]   scan_in = 4'd0;
    wire [3:0]   scan_out;
    reg          enq_valid = 1'b0;
    reg  [159:0] enq_data = 160'd0;
    wire         out_valid;
    wire [4:0]   out_cq;
    wire [4:0]   out_successor;
    wire [159:0] out_data;
    reg          fifo_credit = 1'b0;
    reg          rel_valid = 1'b0;
    reg  [4:0]   rel_cq = 5'd0;
    reg          rob_credit = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [15:0]  ring_in_data = 16'd0;
    wire         ring_out_valid;
    wire [15:0]  ring_out_data;

    camas_slice dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .core_reset     (core_reset),
        .ring_reset     (ring_reset),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .enq_valid      (enq_valid),
        .enq_data       (enq_data),
        .out_valid      (out_valid),
        .out_cq         (out_cq),
        .out_successor  (out_successor),
        .out_data       (out_data),
        .fifo_credit    (fifo_credit),
        .rel_valid      (rel_valid),
        .rel_cq         (rel_cq),
        .rob_credit     (rob_credit),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // Records

    class Entry;
        logic [159:0] data;
        int           kind;
        int           sent;
    endclass

    class Item;
        int consumer;
        int ready;
        int done;
    endclass

    class Stream;
        int queue;
        int flow_low;
        int flow_high;
        int run_least;
        int run_length;
        int flow;
        int run_left;
    endclass

    class Packet;
        logic [15:0] header;
        logic [15:0] data;
        int          cycle;
    endclass

    // Run state
    string test_name = "registers";
    int    cycle = 0;
    int    ring_cycle = 0;
    int    cycle_limit = 400000;
    int    functional_ps = 1111;
    int    core_period_ps = 1111;
    int    ring_period_ps = 10000;
    int    slice_number = 0;
    bit    verbose = 1'b0;
    int unsigned random_state = 32'h2545_f491;

    // Reset state of each domain: rising edges in a row that sampled the reset high or low
    int    core_high = 0;
    int    core_low = 0;
    int    core_reset_request = 0;
    int    core_reset_left = 0;
    int    release_cycle = -1000;
    int    ring_high = 0;
    int    ring_low = 0;
    int    ring_reset_request = 0;
    int    ring_reset_left = 0;
    bit    reset_noise = 1'b0;

    // Configuration as written
    int        ring_size [QUEUES];
    int        queue_kind [QUEUES];
    int        successor [QUEUES];
    bit [31:0] successor_allow [QUEUES];
    bit [31:0] elig_now [QUEUES];
    bit [31:0] elig_allow [QUEUES];
    bit        elig_pending [QUEUES];
    bit        queue_busy [QUEUES];
    int        share_now [CONSUMERS];
    int        share_limit [CONSUMERS];
    bit        share_pending [CONSUMERS];
    int        robshr_now = 0;
    int        robshr_limit = 0;
    bit        robshr_pending = 1'b0;
    int        error_bits = 0;
    int        drop_count = 0;

    // Entries in each queue, and the deliveries that still owe something. Verilator 5.046 pushes into
    // a copy of a queue held in an unpacked array whose size is not a power of two, so this array has
    // a row for every 5-bit index.
    Entry expected [32][$];
    int   sequence_next [QUEUES];
    int   credit [QUEUES];
    int   last_delivered [QUEUES];
    int   queue_delivered [QUEUES];
    Item  owed [CONSUMERS][$];
    Item  flow_items [FLOWS][$];
    Item  reorder [$];
    int   done_cycles [CONSUMERS][$];
    int   picks [CONSUMERS];
    int   completions_seen [CONSUMERS];
    int   completions_sent [CONSUMERS];
    int   fifo_cycles [$];
    int   fifo_sent = 0;
    int   fifo_counted = 0;
    int   fifo_level = 0;
    int   rob_cycles [$];
    int   rob_sent = 0;
    int   rob_counted = 0;
    int   deliveries = 0;
    int   least_latency = 1000;
    int   enqueues = 0;
    int   last_queue = QUEUES - 1;
    int   last_consumer = CONSUMERS - 1;

    // Delivery partition's side of the links
    int delay_low [CONSUMERS];
    int delay_span [CONSUMERS];
    bit hold [CONSUMERS];
    int hold_until [CONSUMERS];
    int completion_percent = 100;
    int fifo_percent = 100;
    bit fifo_hold = 1'b0;
    int fifo_stall_until = 0;
    int rob_percent = 100;
    int rob_stall_until = 0;

    // Producers
    Stream        streams [$];
    bit           producer_on = 1'b0;
    int           producer_percent = 100;
    logic [159:0] raw_entries [$];

    // Checks switched by the runs
    int           rate_queue = -1;
    int           rate_run = 0;
    int           rate_last = -10;
    int           rate_cycles = 0;
    int           switch_consumer = -1;
    int           switch_successor = -1;
    int           switch_cycle = -1;
    int           switch_gap = 0;
    int           last_delivery_cycle = -1000;

    // Output monitor
    logic [4:0]   last_cq = 5'd0;
    logic [4:0]   last_successor = 5'd0;
    logic [159:0] last_data = 160'd0;
    bit           delivered_now = 1'b0;

    // Ring host and monitor
    logic [15:0] ring_tx [$];
    bit          ring_tx_header = 1'b1;
    int          ring_headers_sent = 0;
    int          ring_header_cycle = 0;
    int          ring_header_core = 0;
    int          ring_expected = 0;
    Packet       ring_rx [$];
    bit          ring_have_header = 1'b0;
    logic [15:0] ring_held_header = 16'd0;
    int          ring_held_cycle = 0;
    logic [15:0] ring_last_data = 16'd0;
    int          ring_limit = RING_LIMIT;
    int          ring_longest = 0;

    // Reporting

    function automatic void fail(input string text);
        $display("ERROR cycle %0d ring cycle %0d: %s", cycle + 1, ring_cycle + 1, text);
        $display("BENCH FAIL test=%s: %s", test_name, text);
        $fatal(1, "%s", text);
    endfunction

    function automatic void say(input string text);
        $display("cycle %0d: %s", cycle, text);
    endfunction

    // Random numbers of the bench's own, so that a run repeats whatever the simulator seeds
    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random32() % limit);
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    // Clocks

    // Core clock, whose period a run can stretch for its ring-heavy steps
    initial begin
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            functional_ps = $rtoi(period_ns * 1000.0 + 0.5);
        end
        core_period_ps = functional_ps;
        forever begin
            #(real'(core_period_ps / 2) / 1000.0) clk = 1'b1;
            #(real'(core_period_ps - core_period_ps / 2) / 1000.0) clk = 1'b0;
        end
    end

    // Ring clock, started 3.7 ns in
    initial begin
        #3.7;
        forever begin
            #(real'(ring_period_ps / 2) / 1000.0) ring_clk = 1'b1;
            #(real'(ring_period_ps - ring_period_ps / 2) / 1000.0) ring_clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (core_reset) begin
            core_high = core_high + 1;
            core_low = 0;
        end else begin
            core_low = core_low + 1;
            core_high = 0;
        end
    end

    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (ring_reset) begin
            ring_high = ring_high + 1;
            ring_low = 0;
        end else begin
            ring_low = ring_low + 1;
            ring_high = 0;
        end
    end

    // Core side, once a cycle: monitor, then the delivery partition's returns and the producers

    always @(negedge clk) begin
        core_step();
    end

    task automatic core_step();
        int now;
        now = cycle + 1;
        if (cycle > cycle_limit) begin
            fail($sformatf("watchdog: %0d core cycles", cycle));
        end
        delivered_now = 1'b0;
        if (core_reset) begin
            if (core_high >= 2) begin
                check_reset_outputs();
            end
        end else if (core_low >= 1) begin
            if (core_low == 1) begin
                release_cycle = now;
            end
            observe_outputs(now);
        end
        if (core_reset_request > 0) begin
            core_reset = 1'b1;
            core_reset_left = core_reset_request;
            core_reset_request = 0;
            forget_core();
        end else if (core_reset && core_reset_left > 0) begin
            core_reset_left--;
            if (core_reset_left == 0) begin
                core_reset = 1'b0;
            end
        end
        if (!core_reset && core_low >= 1) begin
            drive_fifo_credit(now);
            drive_reorder_credit(now);
            drive_completion(now);
            drive_enqueue(now);
        end else begin
            drive_idle(core_high >= 1 && reset_noise);
        end
        if (delivered_now) begin
            fifo_level++;
        end
        scan_in = random32();
    endtask

    task automatic drive_idle(input bit noise);
        enq_valid = noise & random32();
        enq_data = {random32(), random32(), random32(), random32(), random32()};
        rel_valid = noise & random32();
        rel_cq = random32();
        fifo_credit = noise & random32();
        rob_credit = noise & random32();
    endtask

    task automatic check_reset_outputs();
        if (out_valid !== 1'b0 || out_cq !== 5'd0 || out_successor !== 5'd0 || out_data !== 160'd0) begin
            fail($sformatf("outputs in core reset: valid %b consumer %0d successor %0d data %h", out_valid, out_cq,
                           out_successor, out_data));
        end
        last_cq = 5'd0;
        last_successor = 5'd0;
        last_data = 160'd0;
    endtask

    task automatic observe_outputs(input int now);
        if (out_valid === 1'b1) begin
            observe_delivery(now);
            last_cq = out_cq;
            last_successor = out_successor;
            last_data = out_data;
        end else if (out_valid !== 1'b0) begin
            fail("out_valid is unknown");
        end else if (out_cq !== last_cq || out_successor !== last_successor || out_data !== last_data) begin
            fail("out_cq, out_successor or out_data changed while out_valid is 0");
        end
        if (rate_queue >= 0 && rate_cycles > 0) begin
            check_rate(now);
        end
    endtask

    // Drop everything that a core reset discards, with the link partners' state
    task automatic forget_core();
        for (int q = 0; q < QUEUES; q++) begin
            expected[q].delete();
            sequence_next[q] = 0;
            credit[q] = 0;
            ring_size[q] = 0;
            queue_kind[q] = 0;
            successor[q] = 0;
            successor_allow[q] = 32'd1;
            elig_now[q] = 32'd0;
            elig_allow[q] = 32'd0;
            elig_pending[q] = 1'b0;
            last_delivered[q] = -1000;
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            owed[c].delete();
            done_cycles[c].delete();
            picks[c] = 0;
            completions_seen[c] = 0;
            completions_sent[c] = 0;
            share_now[c] = 0;
            share_limit[c] = 0;
            share_pending[c] = 1'b0;
        end
        for (int f = 0; f < FLOWS; f++) begin
            flow_items[f].delete();
        end
        reorder.delete();
        fifo_cycles.delete();
        rob_cycles.delete();
        raw_entries.delete();
        streams.delete();
        producer_on = 1'b0;
        fifo_sent = 0;
        fifo_counted = 0;
        fifo_level = 0;
        rob_sent = 0;
        rob_counted = 0;
        robshr_now = 0;
        robshr_limit = 0;
        robshr_pending = 1'b0;
        error_bits = 0;
        drop_count = 0;
        last_queue = QUEUES - 1;
        last_consumer = CONSUMERS - 1;
        rate_queue = -1;
    endtask

    // Count the completions that the slice has seen by the pick of a delivery in cycle now
    function automatic void count_completions(input int consumer, input int now);
        while (done_cycles[consumer].size() > 0 && done_cycles[consumer][0] <= now - COMPLETION_TO_DELIVERY) begin
            completions_seen[consumer]++;
            void'(done_cycles[consumer].pop_front());
        end
    endfunction

    function automatic bit has_room(input int consumer, input int now);
        count_completions(consumer, now);
        return picks[consumer] - completions_seen[consumer] < share_limit[consumer];
    endfunction

    function automatic bit reorder_room(input int now);
        while (rob_cycles.size() > 0 && rob_cycles[0] <= now - CREDIT_TO_DELIVERY) begin
            rob_counted++;
            void'(rob_cycles.pop_front());
        end
        return rob_sent - rob_counted < robshr_limit;
    endfunction

    function automatic bit shares_settled(input bit [31:0] consumers);
        for (int c = 0; c < CONSUMERS; c++) begin
            if (consumers[c] && (share_pending[c] || share_limit[c] != share_now[c])) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // A queue that the pick cannot have passed over: its head is a parallel or ordered entry that
    // has waited long enough to be cached, the queue was not picked lately, and a consumer has room
    function automatic bit surely_eligible(input int queue, input int now);
        Entry head;
        if (expected[queue].size() == 0 || queue_busy[queue]) begin
            return 1'b0;
        end
        head = expected[queue][0];
        if (head.kind == ATOMIC || head.sent > now - PICK_TO_DELIVERY - 40) begin
            return 1'b0;
        end
        if (last_delivered[queue] > now - 8 || elig_pending[queue]) begin
            return 1'b0;
        end
        if (!shares_settled(elig_now[queue])) begin
            return 1'b0;
        end
        if (head.kind == ORDERED && (robshr_pending || robshr_limit != robshr_now || !reorder_room(now))) begin
            return 1'b0;
        end
        for (int c = 0; c < CONSUMERS; c++) begin
            if (elig_now[queue][c] && has_room(c, now)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic observe_delivery(input int now);
        int           queue;
        int           consumer;
        int           flow;
        Entry         entry;
        Item          item;
        Item          keep [$];
        logic [159:0] wanted;

        consumer = out_cq;
        queue = out_data[133:128];
        if (verbose) begin
            $display("cycle %0d: delivery from queue %0d to consumer %0d, successor %0d, %h", now, queue, consumer,
                     out_successor, out_data[159:128]);
        end
        if (queue >= QUEUES || expected[queue].size() == 0) begin
            fail($sformatf("delivery to consumer %0d from queue %0d, which holds no entry: %h", consumer, queue,
                           out_data));
        end
        entry = expected[queue].pop_front();
        wanted = entry.data;
        if (entry.kind == ORDERED) begin
            wanted[146:138] = sequence_next[queue];
            sequence_next[queue] = (sequence_next[queue] + 1) % 512;
        end
        if (out_data !== wanted) begin
            fail($sformatf("queue %0d delivered %h, expected %h (kind %0d)", queue, out_data, wanted, entry.kind));
        end
        if (now - entry.sent < least_latency) begin
            least_latency = now - entry.sent;
        end
        if (now - entry.sent < ENQUEUE_TO_DELIVERY) begin
            fail($sformatf("queue %0d delivered an entry %0d cycles after its enqueue", queue, now - entry.sent));
        end
        if (!elig_allow[queue][consumer]) begin
            fail($sformatf("queue %0d delivered to consumer %0d, which is not eligible (ELIG %h)", queue, consumer,
                           elig_allow[queue]));
        end
        if (!successor_allow[queue][out_successor]) begin
            fail($sformatf("queue %0d delivered with successor %0d, expected %0d", queue, out_successor,
                           successor[queue]));
        end

        // Share of the consumer
        if (!has_room(consumer, now)) begin
            fail($sformatf("consumer %0d took a delivery with %0d in flight, share %0d", consumer,
                           picks[consumer] - completions_seen[consumer], share_limit[consumer]));
        end

        // FIFO and reorder credits
        while (fifo_cycles.size() > 0 && fifo_cycles[0] <= now - CREDIT_TO_DELIVERY) begin
            fifo_counted++;
            void'(fifo_cycles.pop_front());
        end
        if (fifo_sent - fifo_counted >= FIFO_DEPTH) begin
            fail($sformatf("delivery with %0d FIFO credits spent", fifo_sent - fifo_counted));
        end
        if (entry.kind == ORDERED && !reorder_room(now)) begin
            fail($sformatf("ordered delivery with %0d reorder slots held, ROBSHR %0d", rob_sent - rob_counted,
                           robshr_limit));
        end

        // Atomic flows stay on one consumer until the slice has seen every completion
        flow = entry.data[146:138];
        if (entry.kind == ATOMIC) begin
            if (now < release_cycle + MAP_CLEAR_TO_DELIVERY) begin
                fail($sformatf("atomic delivery %0d cycles after the core reset, while the flow map clears",
                               now - release_cycle));
            end
            foreach (flow_items[flow][i]) begin
                item = flow_items[flow][i];
                if (item.done >= 0 && item.done <= now - COMPLETION_TO_DELIVERY) begin
                    continue;
                end
                if (item.consumer != consumer) begin
                    fail($sformatf("atomic flow %0d of queue %0d delivered to consumer %0d while consumer %0d holds it",
                                   flow, queue, consumer, item.consumer));
                end
                keep.push_back(item);
            end
            flow_items[flow] = keep;
        end

        // Round-robin order of queues and consumers
        check_order(queue, consumer, entry.kind, now);

        // Record the delivery
        item = new;
        item.consumer = consumer;
        item.ready = now + delay_low[consumer] + random_below(delay_span[consumer] + 1);
        item.done = -1;
        owed[consumer].push_back(item);
        if (entry.kind == ATOMIC) begin
            flow_items[flow].push_back(item);
        end
        if (entry.kind == ORDERED) begin
            reorder.push_back(item);
            rob_sent++;
        end
        picks[consumer]++;
        fifo_sent++;
        credit[queue]++;
        deliveries++;
        queue_delivered[queue]++;
        last_delivered[queue] = now;
        last_queue = queue;
        last_consumer = consumer;
        delivered_now = 1'b1;
        if (rate_queue == queue) begin
            rate_run = (rate_last == now - 1) ? rate_run + 1 : 1;
            rate_last = now;
        end
        if (switch_cycle < 0 && (switch_consumer == consumer || switch_successor == out_successor)) begin
            switch_cycle = now;
            switch_gap = now - last_delivery_cycle;
        end
        last_delivery_cycle = now;
    endtask

    task automatic check_order(input int queue, input int consumer, input int kind, input int now);
        int wanted;
        for (int step = 1; step < QUEUES; step++) begin
            int other;
            other = (last_queue + step) % QUEUES;
            if (other == queue) begin
                break;
            end
            if (surely_eligible(other, now)) begin
                fail($sformatf("queue %0d picked after queue %0d, passing over queue %0d, which was eligible", queue,
                               last_queue, other));
            end
        end
        if (kind == ATOMIC || elig_pending[queue] || !shares_settled(elig_now[queue])) begin
            return;
        end
        wanted = -1;
        for (int step = 1; step <= CONSUMERS; step++) begin
            int c;
            c = (last_consumer + step) % CONSUMERS;
            if (elig_now[queue][c] && (c == consumer || has_room(c, now))) begin
                wanted = c;
                break;
            end
        end
        if (wanted != consumer) begin
            if (wanted >= 0) begin
                say($sformatf("consumer %0d: %0d picks, %0d completions counted, share %0d, next completion cycles %p",
                              wanted, picks[wanted], completions_seen[wanted], share_limit[wanted], done_cycles[wanted]));
                say($sformatf("queue %0d ELIG %h allow %h, share now %0d", queue, elig_now[queue], elig_allow[queue],
                              share_now[wanted]));
            end
            fail($sformatf("queue %0d picked consumer %0d after consumer %0d, expected consumer %0d", queue, consumer,
                           last_consumer, wanted));
        end
    endtask

    // A queue alone delivers in every cycle once it has run for five cycles, while its ring holds
    // more than three entries at the pick
    task automatic check_rate(input int now);
        if (rate_run >= 5 && rate_last == now - 1) begin
            if (expected[rate_queue].size() > 6) begin
                fail($sformatf("queue %0d alone made no delivery in cycle %0d with %0d entries left", rate_queue, now,
                               expected[rate_queue].size()));
            end
        end
        if (rate_last == now && rate_run >= 5) begin
            rate_cycles--;
        end
    endtask

    // Delivery partition: FIFO credits, completions in delivery order per consumer, reorder credits

    task automatic drive_fifo_credit(input int now);
        fifo_credit = 1'b0;
        if (fifo_level > 0 && !fifo_hold && cycle >= fifo_stall_until && chance(fifo_percent)) begin
            fifo_credit = 1'b1;
            fifo_level--;
            fifo_cycles.push_back(now);
        end
    endtask

    task automatic drive_reorder_credit(input int now);
        rob_credit = 1'b0;
        if (reorder.size() > 0 && reorder[0].done >= 0 && now > reorder[0].done && cycle >= rob_stall_until
                && chance(rob_percent)) begin
            rob_credit = 1'b1;
            void'(reorder.pop_front());
            rob_cycles.push_back(now);
        end
    endtask

    task automatic drive_completion(input int now);
        int  start;
        Item item;
        rel_valid = 1'b0;
        rel_cq = random32();
        if (!chance(completion_percent)) begin
            return;
        end
        start = random_below(CONSUMERS);
        for (int step = 0; step < CONSUMERS; step++) begin
            int c;
            c = (start + step) % CONSUMERS;
            if (!hold[c] && cycle >= hold_until[c] && owed[c].size() > 0 && owed[c][0].ready <= now) begin
                item = owed[c].pop_front();
                item.done = now;
                done_cycles[c].push_back(now);
                completions_sent[c]++;
                rel_valid = 1'b1;
                rel_cq = c;
                return;
            end
        end
    endtask

    // Producers

    // Judge an entry by the configuration that it meets, and keep it if it is accepted
    function automatic bit judge(input logic [159:0] data, input int now);
        int   queue;
        int   kind;
        int   reason;
        Entry entry;
        queue = data[133:128];
        kind = data[137:136];
        reason = -1;
        if (queue >= QUEUES || ring_size[queue] == 0) begin
            reason = DROP_MISSING;
        end else if (kind == BAD_TYPE || kind != queue_kind[queue]) begin
            reason = DROP_TYPE;
        end else if (expected[queue].size() >= ring_size[queue]) begin
            reason = DROP_FULL;
        end
        if (reason >= 0) begin
            if (verbose) begin
                $display("cycle %0d: enqueue for queue %0d dropped with ERROR bit %0d, %h", now, queue, reason,
                         data[159:128]);
            end
            error_bits |= 1 << reason;
            if (drop_count < 'hffff) begin
                drop_count++;
            end
            return 1'b0;
        end
        if (verbose) begin
            $display("cycle %0d: enqueue for queue %0d accepted, %h", now, queue, data[159:128]);
        end
        entry = new;
        entry.data = data;
        entry.kind = kind;
        entry.sent = now;
        expected[queue].push_back(entry);
        enqueues++;
        return 1'b1;
    endfunction

    function automatic logic [159:0] make_entry(input int queue, input int kind, input int flow);
        logic [159:0] data;
        data[127:0] = {random32(), random32(), random32(), random32()};
        data[133:128] = queue;
        data[135:134] = slice_number;
        data[137:136] = kind;
        data[146:138] = flow;
        data[151:147] = random32();
        data[159:152] = random32();
        return data;
    endfunction

    task automatic drive_enqueue(input int now);
        int    start;
        Stream stream;
        enq_valid = 1'b0;
        enq_data = {random32(), random32(), random32(), random32(), random32()};
        if (raw_entries.size() > 0) begin
            enq_valid = 1'b1;
            enq_data = raw_entries.pop_front();
            void'(judge(enq_data, now));
            return;
        end
        if (!producer_on || streams.size() == 0 || !chance(producer_percent)) begin
            return;
        end
        start = random_below(streams.size());
        for (int step = 0; step < streams.size(); step++) begin
            stream = streams[(start + step) % streams.size()];
            if (credit[stream.queue] > 0 && !queue_busy[stream.queue]) begin
                if (stream.run_left <= 0) begin
                    stream.flow = random_range(stream.flow_low, stream.flow_high);
                    stream.run_left = random_range(stream.run_least, stream.run_length);
                end
                stream.run_left--;
                credit[stream.queue]--;
                enq_valid = 1'b1;
                enq_data = make_entry(stream.queue, queue_kind[stream.queue],
                                      queue_kind[stream.queue] == ATOMIC ? stream.flow : random32());
                if (!judge(enq_data, now)) begin
                    fail($sformatf("producer entry for queue %0d would be dropped", stream.queue));
                end
                return;
            end
        end
    endtask

    // Ring side, once a ring cycle: monitor, then the host's next flit

    always @(negedge ring_clk) begin
        ring_step();
    end

    task automatic ring_step();
        int now;
        now = ring_cycle + 1;
        if (ring_reset) begin
            if (ring_high >= 2) begin
                if (ring_out_valid !== 1'b0 || ring_out_data !== 16'd0) begin
                    fail($sformatf("ring_out_valid %b ring_out_data %h in ring reset", ring_out_valid, ring_out_data));
                end
                ring_last_data = 16'd0;
                ring_have_header = 1'b0;
            end
            if (ring_high == 2) begin
                ring_expected = 0;
            end
        end else if (ring_low >= 1) begin
            observe_ring(now);
        end
        if (ring_reset_request > 0) begin
            ring_reset = 1'b1;
            ring_reset_left = ring_reset_request;
            ring_reset_request = 0;
        end else if (ring_reset && ring_reset_left > 0) begin
            ring_reset_left--;
            if (ring_reset_left == 0) begin
                ring_reset = 1'b0;
            end
        end
        ring_in_valid = 1'b0;
        ring_in_data = random32();
        if (ring_tx.size() > 0 && (!ring_tx_header || (!ring_reset && ring_low >= 1))) begin
            ring_in_valid = 1'b1;
            ring_in_data = ring_tx.pop_front();
            if (ring_tx_header) begin
                ring_header_cycle = now;
                ring_header_core = cycle;
                ring_headers_sent++;
            end
            ring_tx_header = !ring_tx_header;
        end else if (reset_noise && ring_high >= 1) begin
            ring_in_valid = random32();
        end
    endtask

    task automatic observe_ring(input int now);
        Packet packet;
        if (ring_out_valid === 1'b1) begin
            if (!ring_have_header) begin
                ring_have_header = 1'b1;
                ring_held_header = ring_out_data;
                ring_held_cycle = now;
            end else begin
                if (ring_expected == 0) begin
                    fail($sformatf("ring packet %h %h with no request outstanding", ring_held_header, ring_out_data));
                end
                ring_expected--;
                packet = new;
                packet.header = ring_held_header;
                packet.data = ring_out_data;
                packet.cycle = ring_held_cycle;
                ring_rx.push_back(packet);
                ring_have_header = 1'b0;
            end
            ring_last_data = ring_out_data;
        end else if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid is unknown");
        end else begin
            if (ring_have_header) begin
                fail($sformatf("ring header %h without its data flit", ring_held_header));
            end
            if (ring_out_data !== ring_last_data) begin
                fail("ring_out_data changed while ring_out_valid is 0");
            end
        end
    endtask

    // Watchdog in simulated time
    initial begin
        #5ms;
        fail("watchdog: the run did not finish in 5 ms of simulated time");
    end

    // Ring host, configuration and the runs. Class methods are compiled once, where a task of the
    // module is copied into every place that calls it.
    class Sequencer;

        // Waits, on the edge opposite to the monitors

        task automatic wait_cycles(input int count);
            repeat (count) @(posedge clk);
        endtask

        task automatic wait_ring(input int count);
            repeat (count) @(posedge ring_clk);
        endtask

        // Clock periods

        task automatic use_slow_clock();
            core_period_ps = 10000;
            ring_limit = RING_SLOW_LIMIT;
            wait_cycles(2);
        endtask

        task automatic use_functional_clock();
            core_period_ps = functional_ps;
            ring_limit = RING_LIMIT;
            wait_cycles(2);
        endtask

        // Ring transactions

        task automatic transact(input logic [15:0] header, input logic [15:0] data, input int limit,
                                output bit answered, output Packet packet);
            int sent;
            int waited;
            while (ring_tx.size() > 0 || ring_expected > 0) begin
                @(posedge ring_clk);
            end
            ring_rx.delete();
            sent = ring_headers_sent;
            ring_expected = 1;
            ring_tx.push_back(header);
            ring_tx.push_back(data);
            while (ring_headers_sent == sent) begin
                @(posedge ring_clk);
            end
            waited = 0;
            while (ring_rx.size() == 0 && waited < limit + 8) begin
                @(posedge ring_clk);
                waited++;
            end
            answered = ring_rx.size() > 0;
            packet = null;
            if (answered) begin
                packet = ring_rx.pop_front();
                if (limit == ring_limit && limit == RING_LIMIT && packet.cycle - ring_header_cycle > ring_longest) begin
                    ring_longest = packet.cycle - ring_header_cycle;
                end
                if (packet.cycle - ring_header_cycle > limit) begin
                    fail($sformatf("ring packet %h came back %0d ring cycles after its request %h", packet.header,
                                   packet.cycle - ring_header_cycle, header));
                end
            end
        endtask

        task automatic access(input int kind, input int address, input int data, input int wanted_kind,
                              output logic [15:0] value);
            logic [15:0] header;
            bit          answered;
            Packet       packet;
            header = {kind[1:0], 3'd0, address[10:0]};
            transact(header, kind == KIND_WRITE ? data[15:0] : 16'd0, ring_limit, answered, packet);
            if (!answered) begin
                fail($sformatf("no ring response to %s of 0x%03h", kind == KIND_WRITE ? "a write" : "a read", address));
            end
            if (packet.header !== {wanted_kind[1:0], 3'd0, address[10:0]}) begin
                fail($sformatf("%s of 0x%03h: response header %h, expected kind %0d", kind == KIND_WRITE ? "write" : "read",
                               address, packet.header, wanted_kind));
            end
            if ((kind == KIND_WRITE || wanted_kind == KIND_ERROR) && packet.data !== 16'd0) begin
                fail($sformatf("response to 0x%03h carries data %h", address, packet.data));
            end
            value = packet.data;
        endtask

        task automatic write_reg(input int address, input int data);
            logic [15:0] value;
            access(KIND_WRITE, address, data, KIND_RESPONSE, value);
        endtask

        task automatic read_reg(input int address, output int data);
            logic [15:0] value;
            access(KIND_READ, address, 0, KIND_RESPONSE, value);
            data = value;
        endtask

        task automatic expect_reg(input int address, input int wanted, input string name);
            int value;
            read_reg(address, value);
            if (value != wanted) begin
                fail($sformatf("%s (0x%03h) reads 0x%04h, expected 0x%04h", name, address, value, wanted));
            end
        endtask

        task automatic refuse_reg(input int kind, input int address, input int data, input string name);
            logic [15:0] value;
            access(kind, address, data, KIND_ERROR, value);
        endtask

        // Configuration, kept in the bench's copy as it is written

        task automatic set_ring(input int queue, input int base, input int size);
            if (expected[queue].size() > 0) begin
                fail($sformatf("bench moves the ring of queue %0d while it holds entries", queue));
            end
            queue_busy[queue] = 1'b1;
            credit[queue] = 0;
            write_reg(ADDR_QRING + queue, base | size << 8);
            ring_size[queue] = size;
            credit[queue] = size;
            queue_busy[queue] = 1'b0;
        endtask

        task automatic set_kind(input int queue, input int kind, input int next);
            queue_busy[queue] = 1'b1;
            successor_allow[queue] |= 32'd1 << next;
            write_reg(ADDR_QCFG + queue, kind | next << 8);
            queue_kind[queue] = kind;
            successor[queue] = next;
            queue_busy[queue] = 1'b0;
            wait_cycles(SETTLE_CYCLES);
            if (successor[queue] == next) begin
                successor_allow[queue] = 32'd1 << next;
            end
        endtask

        task automatic set_elig(input int queue, input bit [31:0] consumers);
            bit [31:0] old;
            old = elig_now[queue];
            elig_pending[queue] = 1'b1;
            elig_allow[queue] = old | consumers;
            if (old[15:0] != consumers[15:0]) begin
                write_reg(ADDR_ELIG + 2 * queue, consumers[15:0]);
            end
            if (old[31:16] != consumers[31:16]) begin
                write_reg(ADDR_ELIG + 2 * queue + 1, consumers[31:16]);
            end
            elig_now[queue] = consumers;
            wait_cycles(SETTLE_CYCLES);
            elig_allow[queue] = consumers;
            elig_pending[queue] = 1'b0;
        endtask

        task automatic set_share(input int consumer, input int share);
            if (share > share_limit[consumer]) begin
                share_limit[consumer] = share;
            end
            share_pending[consumer] = 1'b1;
            write_reg(ADDR_SHARE + consumer, share);
            share_now[consumer] = share;
            wait_cycles(SETTLE_CYCLES);
            share_limit[consumer] = share;
            share_pending[consumer] = 1'b0;
        endtask

        task automatic set_robshr(input int share);
            if (share > robshr_limit) begin
                robshr_limit = share;
            end
            robshr_pending = 1'b1;
            write_reg(ADDR_ROBSHR, share);
            robshr_now = share;
            wait_cycles(SETTLE_CYCLES);
            robshr_limit = share;
            robshr_pending = 1'b0;
        endtask

        task automatic set_all_shares(input int share);
            for (int c = 0; c < CONSUMERS; c++) begin
                if (share_now[c] != share) begin
                    set_share(c, share);
                end
            end
        endtask

        // Core reset, held for a number of cycles

        task automatic core_reset_pulse(input int hold_cycles);
            core_reset_request = hold_cycles;
            while (!core_reset) begin
                @(posedge clk);
            end
            while (core_reset || core_low < 2) begin
                @(posedge clk);
            end
        endtask

        // Traffic helpers

        task automatic send(input logic [159:0] data);
            raw_entries.push_back(data);
            while (raw_entries.size() > 0) begin
                @(posedge clk);
            end
        endtask

        task automatic add_stream(input int queue, input int flow_low, input int flow_high, input int run_length);
            Stream stream;
            stream = new;
            stream.queue = queue;
            stream.flow_low = flow_low;
            stream.flow_high = flow_high;
            stream.run_least = run_length > 0 ? 1 : 2;
            stream.run_length = run_length > 0 ? run_length : -run_length;
            stream.run_left = 0;
            streams.push_back(stream);
        endtask

        function automatic int outstanding();
            int total;
            total = reorder.size() + fifo_level + raw_entries.size();
            for (int q = 0; q < QUEUES; q++) begin
                total += expected[q].size();
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                total += owed[c].size();
            end
            return total;
        endfunction

        task automatic drain(input int limit);
            int waited;
            producer_on = 1'b0;
            fifo_hold = 1'b0;
            fifo_stall_until = 0;
            rob_stall_until = 0;
            for (int c = 0; c < CONSUMERS; c++) begin
                hold[c] = 1'b0;
                hold_until[c] = 0;
            end
            waited = 0;
            while (outstanding() > 0) begin
                @(posedge clk);
                waited++;
                if (waited > limit) begin
                    for (int q = 0; q < QUEUES; q++) begin
                        if (expected[q].size() > 0) begin
                            say($sformatf("queue %0d still holds %0d entries, ELIG %h", q, expected[q].size(), elig_now[q]));
                        end
                    end
                    fail($sformatf("not drained after %0d cycles: %0d entries, releases or credits outstanding", limit,
                                   outstanding()));
                end
            end
            wait_cycles(8);
            streams.delete();
        endtask

        // Ring layouts: every queue gets a ring of its own, in a random order, from a random start,
        // so that some ring runs past slot 127
        task automatic random_layout(input int low, input int high, output int bases [QUEUES], output int sizes [QUEUES]);
            int order [QUEUES];
            int next;
            int total;
            for (int q = 0; q < QUEUES; q++) begin
                order[q] = q;
            end
            for (int q = QUEUES - 1; q > 0; q--) begin
                int other;
                int keep;
                other = random_below(q + 1);
                keep = order[q];
                order[q] = order[other];
                order[other] = keep;
            end
            total = 0;
            for (int q = 0; q < QUEUES; q++) begin
                sizes[q] = random_range(low, high);
                total += sizes[q];
            end
            while (total > SLOTS) begin
                int q;
                q = random_below(QUEUES);
                if (sizes[q] > 1) begin
                    sizes[q]--;
                    total--;
                end
            end
            next = random_below(SLOTS);
            for (int k = 0; k < QUEUES; k++) begin
                bases[order[k]] = next % SLOTS;
                next += sizes[order[k]];
            end
        endtask

        function automatic bit [31:0] random_consumers(input int count);
            bit [31:0] consumers;
            consumers = 32'd0;
            while ($countones(consumers) < count) begin
                consumers[random_below(CONSUMERS)] = 1'b1;
            end
            return consumers;
        endfunction

        task automatic set_delays(input int low, input int span);
            for (int c = 0; c < CONSUMERS; c++) begin
                delay_low[c] = low;
                delay_span[c] = span;
            end
        endtask

        // Read back what the bench knows exactly once traffic has stopped
        task automatic check_idle_registers();
            for (int q = 0; q < QUEUES; q++) begin
                expect_reg(ADDR_QCOUNT + q, expected[q].size(), $sformatf("QCOUNT of queue %0d", q));
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                expect_reg(ADDR_INFLT + c, picks[c] - completions_sent[c], $sformatf("INFLT of consumer %0d", c));
                expect_reg(ADDR_SHARE + c, share_now[c], $sformatf("SHARE of consumer %0d", c));
            end
            expect_reg(ADDR_ROBSHR, robshr_now, "ROBSHR");
            expect_reg(ADDR_ERROR, error_bits, "ERROR");
            expect_reg(ADDR_DROPS, drop_count, "DROPS");
        endtask

        // Every register of the map at its reset value
        task automatic check_reset_values();
            expect_reg(ADDR_PARAM, QUEUES, "PARAM");
            expect_reg(ADDR_ROBSHR, 0, "ROBSHR after reset");
            expect_reg(ADDR_ERROR, 0, "ERROR after reset");
            expect_reg(ADDR_DROPS, 0, "DROPS after reset");
            for (int q = 0; q < QUEUES; q++) begin
                expect_reg(ADDR_QRING + q, 0, "QRING after reset");
                expect_reg(ADDR_QCFG + q, 0, "QCFG after reset");
                expect_reg(ADDR_ELIG + 2 * q, 0, "ELIG after reset");
                expect_reg(ADDR_ELIG + 2 * q + 1, 0, "ELIG after reset");
                expect_reg(ADDR_QCOUNT + q, 0, "QCOUNT after reset");
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                expect_reg(ADDR_SHARE + c, 0, "SHARE after reset");
                expect_reg(ADDR_INFLT + c, 0, "INFLT after reset");
            end
        endtask

        // Start-up: both resets from power-up, with noise on the inputs
        task automatic start();
            reset_noise = 1'b1;
            forget_core();
            for (int c = 0; c < CONSUMERS; c++) begin
                delay_low[c] = 2;
                delay_span[c] = 6;
                hold[c] = 1'b0;
                hold_until[c] = 0;
            end
            ring_reset_request = 4;
            core_reset_request = 6;
            while (core_reset || core_low < 2 || ring_reset || ring_low < 2) begin
                @(posedge clk);
            end
            say("both resets released");
        endtask

        // Sustained parallel and atomic traffic over every queue at the functional clock

        task automatic run_workload();
            int bases [QUEUES];
            int sizes [QUEUES];
            int start_enqueues;
            int start_deliveries;
            real start_ns;
            real end_ns;
            real enqueue_rate;
            real delivery_rate;
            say("every queue parallel or atomic, eight consumers each");
            random_layout(5, 5, bases, sizes);
            set_all_shares(4);
            set_delays(4, 8);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, bases[q], sizes[q]);
                set_kind(q, q % 2 == 0 ? PARALLEL : ATOMIC, q);
                set_elig(q, 32'hff << (8 * (q % 4)));
                if (q % 2 == 0) begin
                    add_stream(q, 0, 0, 1);
                end else begin
                    add_stream(q, 0, 255, 2);
                end
            end
            producer_on = 1'b1;
            wait_cycles(300);
            say("1000-cycle window opens");
            start_enqueues = enqueues;
            start_deliveries = deliveries;
            start_ns = $realtime;
            wait_cycles(1000);
            end_ns = $realtime;
            enqueue_rate = (enqueues - start_enqueues) / 1000.0;
            delivery_rate = (deliveries - start_deliveries) / 1000.0;
            $display("FIGURE enqueue_mevents_per_s %0.1f", enqueue_rate * 1.0e6 / functional_ps);
            $display("FIGURE delivery_mevents_per_s %0.1f", delivery_rate * 1.0e6 / functional_ps);
            $display("FIGURE window_start_ns %0.3f", start_ns);
            $display("FIGURE window_end_ns %0.3f", end_ns);
            if (enqueue_rate < 0.98 || delivery_rate < 0.98) begin
                fail($sformatf("workload took %0.3f enqueues and made %0.3f deliveries per cycle", enqueue_rate,
                               delivery_rate));
            end
            drain(2000);
            use_slow_clock();
            check_idle_registers();
        endtask

        // Register map

        function automatic int field_mask(input int address);
            if (address < ADDR_QCFG) begin
                return 'hff7f;
            end else if (address < ADDR_ELIG) begin
                return 'h1f03;
            end else if (address < ADDR_SHARE) begin
                return 'hffff;
            end else if (address < ADDR_ROBSHR) begin
                return 'h003f;
            end
            return 'h00ff;
        endfunction

        task automatic run_registers();
            int bases [QUEUES];
            int sizes [QUEUES];
            int addresses [$];
            int written [$];
            int first [$];
            int unmapped [$];
            int value;
            bit answered;
            Packet packet;

            use_slow_clock();
            say("reset value of every register");
            check_reset_values();

            for (int q = 0; q < QUEUES; q++) begin
                addresses.push_back(ADDR_QRING + q);
                addresses.push_back(ADDR_QCFG + q);
                addresses.push_back(ADDR_ELIG + 2 * q);
                addresses.push_back(ADDR_ELIG + 2 * q + 1);
            end
            for (int c = 0; c < CONSUMERS; c++) begin
                addresses.push_back(ADDR_SHARE + c);
            end
            addresses.push_back(ADDR_ROBSHR);

            // Write random values, their complements, then random values again
            for (int pass = 0; pass < 3; pass++) begin
                say($sformatf("every register written and read back, pass %0d", pass));
                written.delete();
                foreach (addresses[i]) begin
                    int data;
                    data = pass == 1 ? ~first[i] & 'hffff : random32() & 'hffff;
                    if (addresses[i] < ADDR_QCFG) begin
                        if (data[15:8] > 128) begin
                            data[15] = 1'b0;
                        end
                        if (pass == 2 && i % 5 == 0) begin
                            data[15:8] = 128;
                        end
                    end
                    write_reg(addresses[i], data);
                    written.push_back(data & field_mask(addresses[i]));
                    if (pass == 0) begin
                        first.push_back(data);
                    end
                end
                foreach (addresses[i]) begin
                    expect_reg(addresses[i], written[i], "register written in this pass");
                end
            end

            say("writes that the register map refuses");
            for (int q = 0; q < QUEUES; q++) begin
                refuse_reg(KIND_WRITE, ADDR_QRING + q, random_below(128) | random_range(129, 255) << 8, "QRING size above 128");
            end
            refuse_reg(KIND_WRITE, ADDR_PARAM, 'h55aa, "PARAM");
            for (int k = 0; k < 4; k++) begin
                refuse_reg(KIND_WRITE, ADDR_INFLT + random_below(CONSUMERS), random32(), "INFLT");
                refuse_reg(KIND_WRITE, ADDR_QCOUNT + random_below(QUEUES), random32(), "QCOUNT");
            end
            expect_reg(ADDR_PARAM, QUEUES, "PARAM");

            say("addresses without a register");
            unmapped = '{'h018, 'h03f, 'h058, 'h07f, 'h0b0, 'h0bf, 'h0c0, 'h0ff, 'h124, 'h13f, 'h160, 'h17f, 'h198,
                         'h1bf, 'h1c0, 'h1ff, 'h200, 'h2a5, 'h3ff, 'h400, 'h5a5, 'h7ff};
            foreach (unmapped[i]) begin
                refuse_reg(KIND_READ, unmapped[i], 0, "unmapped read");
                refuse_reg(KIND_WRITE, unmapped[i], random32(), "unmapped write");
            end

            say("packets for other nodes pass on");
            for (int hop = 1; hop < 8; hop++) begin
                for (int kind = KIND_READ; kind <= KIND_WRITE; kind++) begin
                    logic [15:0] header;
                    logic [15:0] data;
                    header = {kind[1:0], hop[2:0], 11'(random32())};
                    if (hop == 1 && kind == KIND_WRITE) begin
                        header[10:0] = ADDR_SHARE + 5;
                    end
                    data = random32();
                    transact(header, data, 1, answered, packet);
                    if (!answered || packet.header !== {header[15:14], header[13:11] - 3'd1, header[10:0]}
                            || packet.data !== data || packet.cycle != ring_header_cycle + 1) begin
                        fail($sformatf("request %h %h for another node did not pass in one ring cycle", header, data));
                    end
                end
            end
            for (int k = 0; k < 8; k++) begin
                logic [15:0] header;
                logic [15:0] data;
                header = random32();
                header[15] = 1'b1;
                data = random32();
                transact(header, data, 1, answered, packet);
                if (!answered || packet.header !== header || packet.data !== data
                        || packet.cycle != ring_header_cycle + 1) begin
                    fail($sformatf("response %h %h did not pass unchanged in one ring cycle", header, data));
                end
            end

            say("register map unchanged by refused and passing requests");
            foreach (addresses[i]) begin
                expect_reg(addresses[i], written[i], "register after refused writes");
            end

            say("ring writes refused while a queue holds entries");
            core_reset_pulse(4);
            set_all_shares(8);
            random_layout(2, 5, bases, sizes);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, bases[q], sizes[q]);
                set_kind(q, PARALLEL, random_below(CONSUMERS));
            end
            for (int q = 0; q < QUEUES; q++) begin
                int count;
                count = random_range(1, sizes[q]);
                for (int k = 0; k < count; k++) begin
                    raw_entries.push_back(make_entry(q, PARALLEL, random32()));
                end
            end
            wait_cycles(200);
            for (int q = 0; q < QUEUES; q++) begin
                expect_reg(ADDR_QCOUNT + q, expected[q].size(), "QCOUNT of a queue that holds entries");
                refuse_reg(KIND_WRITE, ADDR_QRING + q, random_below(128) | random_range(1, 128) << 8, "QRING of a busy queue");
                expect_reg(ADDR_QRING + q, bases[q] | sizes[q] << 8, "QRING after a refused move");
            end
            for (int q = 0; q < QUEUES; q++) begin
                set_elig(q, random_consumers(random_range(1, 3)));
            end
            drain(2000);
            check_idle_registers();

            say("rings moved once empty, then traffic through them");
            random_layout(2, 5, bases, sizes);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, bases[q], sizes[q]);
                expect_reg(ADDR_QRING + q, bases[q] | sizes[q] << 8, "QRING after a move");
                add_stream(q, 0, 0, 1);
            end
            producer_on = 1'b1;
            wait_cycles(800);
            drain(2000);
            check_idle_registers();

            say("core reset clears the map");
            core_reset_pulse(3);
            check_reset_values();

            say("every queue with a full ring of 128 slots");
            set_all_shares(32);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, random_below(SLOTS), SLOTS);
                set_kind(q, PARALLEL, q);
                for (int k = 0; k <= SLOTS; k++) begin
                    raw_entries.push_back(make_entry(q, PARALLEL, random32()));
                end
                while (raw_entries.size() > 0) begin
                    @(posedge clk);
                end
                wait_cycles(4);
                expect_reg(ADDR_QCOUNT + q, SLOTS, "QCOUNT of a full ring");
                expect_reg(ADDR_ERROR, 1 << DROP_FULL, "ERROR after an entry for a full ring");
                write_reg(ADDR_ERROR, 1 << DROP_FULL);
                error_bits = 0;
                set_elig(q, random_consumers(4));
                drain(400);
                set_elig(q, 32'd0);
                set_ring(q, 0, 0);
            end
            check_idle_registers();
        endtask

        // Random traffic over every queue

        task automatic setup_traffic(input int variant, input int phase);
            int bases [QUEUES];
            int sizes [QUEUES];
            int flow_base;
            use_slow_clock();
            random_layout(3, 7, bases, sizes);
            for (int c = 0; c < CONSUMERS; c++) begin
                int share;
                share = variant == 2 ? random_range(1, 3) : (chance(15) ? 32 : random_range(1, 6));
                if (share_now[c] != share) begin
                    set_share(c, share);
                end
                delay_low[c] = random_range(1, 4);
                delay_span[c] = chance(30) ? random_range(10, 40) : random_range(0, 6);
            end
            set_robshr(random_range(3, 40));
            flow_base = variant == 2 ? 0 : random_below(FLOWS - 16);
            streams.delete();
            for (int q = 0; q < QUEUES; q++) begin
                int        kind;
                bit [31:0] consumers;
                case (variant)
                    0: kind = (q + phase) % 3;
                    1: kind = random_below(3);
                    default: kind = ATOMIC;
                endcase
                set_ring(q, bases[q], sizes[q]);
                set_kind(q, kind, random_below(CONSUMERS));
                case (random_below(5))
                    0: consumers = 32'hffff_ffff;
                    1: consumers = random_consumers(1);
                    default: consumers = random_consumers(random_range(2, 5));
                endcase
                set_elig(q, consumers);
                if (kind == ATOMIC) begin
                    add_stream(q, flow_base, flow_base + (variant == 2 ? 7 : random_range(3, 15)), random_range(1, 4));
                end else begin
                    add_stream(q, 0, 0, 1);
                end
            end
            completion_percent = random_range(70, 100);
            fifo_percent = random_range(50, 100);
            rob_percent = random_range(50, 100);
            producer_percent = random_range(80, 100);
        endtask

        task automatic traffic_event();
            int c;
            int q;
            int choice;
            c = random_below(CONSUMERS);
            q = random_below(QUEUES);
            choice = random_below(9);
            if (verbose) begin
                say($sformatf("event %0d, consumer %0d, queue %0d", choice, c, q));
            end
            case (choice)
                0, 1: hold_until[c] = cycle + random_range(30, 200);
                2: fifo_stall_until = cycle + random_range(2, 30);
                3: rob_stall_until = cycle + random_range(2, 60);
                4: set_elig(q, random_consumers(random_range(1, 4)));
                5: set_share(c, random_range(1, 6));
                6: set_robshr(random_range(2, 40));
                7: expect_reg(ADDR_SHARE + c, share_now[c], "SHARE under traffic");
                default: expect_reg(ADDR_ROBSHR, robshr_now, "ROBSHR under traffic");
            endcase
        endtask

        task automatic run_events(input int count);
            for (int e = 0; e < count; e++) begin
                wait_cycles(random_range(20, 150));
                traffic_event();
            end
        endtask

        task automatic run_traffic(input int variant);
            for (int phase = 0; phase < 3; phase++) begin
                say($sformatf("traffic phase %0d", phase));
                setup_traffic(variant, phase);
                use_functional_clock();
                producer_on = 1'b1;
                run_events(14);
                drain(5000);
                say($sformatf("phase drained, %0d enqueues and %0d deliveries so far", enqueues, deliveries));
                use_slow_clock();
                check_idle_registers();
            end
        endtask

        // Atomic pins: the record cycle, a pinned head without room, and flows that differ in one bit

        task automatic wait_queue_empty(input int queue, input int limit, input string what);
            int waited;
            waited = 0;
            while (expected[queue].size() > 0) begin
                @(posedge clk);
                waited++;
                if (waited > limit) begin
                    fail($sformatf("queue %0d: %s", queue, what));
                end
            end
        endtask

        task automatic follow_without_room(input int queue);
            int a;
            int b;
            int flow;
            int earlier;
            a = random_below(31);
            b = (a + random_range(1, 29)) % 31;
            flow = random_below(FLOWS);
            set_share(a, 1);
            set_share(b, 1);
            hold[a] = 1'b1;
            hold[b] = 1'b1;
            send(make_entry(queue, ATOMIC, flow));
            send(make_entry(queue, ATOMIC, flow));
            wait_cycles(12);
            earlier = queue_delivered[queue];
            set_elig(queue, 32'd1 << a | 32'd1 << b);
            wait_cycles(30);
            if (queue_delivered[queue] != earlier + 1) begin
                fail($sformatf("queue %0d: %0d deliveries of flow %0d while its consumer had no room", queue,
                               queue_delivered[queue] - earlier, flow));
            end
            hold[a] = 1'b0;
            hold[b] = 1'b0;
            wait_queue_empty(queue, 100, "second entry of a flow not delivered after the token");
            set_elig(queue, 32'd0);
            set_share(a, 8);
            set_share(b, 8);
        endtask

        task automatic twin_flows(input int queue);
            int a;
            int b;
            int decoy;
            int bit_number;
            int flows [3];
            a = random_below(CONSUMERS);
            b = (a + random_range(1, 31)) % CONSUMERS;
            bit_number = queue % 9;
            flows[0] = random_below(FLOWS) & ~(1 << bit_number);
            flows[1] = flows[0] | 1 << bit_number;
            flows[2] = (flows[0] + random_range(2, 400)) % FLOWS;
            if (flows[2] == flows[1]) begin
                flows[2] = (flows[2] + 1) % FLOWS;
            end
            hold[a] = 1'b1;
            hold[b] = 1'b1;
            set_elig(queue, 32'd1 << a);
            send(make_entry(queue, ATOMIC, flows[0]));
            wait_queue_empty(queue, 60, "first pin not delivered");
            set_elig(queue, 32'd1 << b);
            send(make_entry(queue, ATOMIC, flows[1]));
            wait_queue_empty(queue, 60, "second pin not delivered");

            // Both twins behind an entry of a third flow, the twins alone, and two entries of one twin
            // behind the other. Before each pick an entry of the other twin lands in the next queue,
            // which leaves the other consumer on the landing bus.
            decoy = (queue + 1) % QUEUES;
            for (int round = 0; round < 3; round++) begin
                set_elig(queue, 32'd0);
                if (round == 0) begin
                    send(make_entry(queue, ATOMIC, flows[2]));
                end
                if (round < 2) begin
                    send(make_entry(queue, ATOMIC, flows[1]));
                    send(make_entry(queue, ATOMIC, flows[0]));
                end else begin
                    send(make_entry(queue, ATOMIC, flows[0]));
                    send(make_entry(queue, ATOMIC, flows[1]));
                    send(make_entry(queue, ATOMIC, flows[1]));
                end
                wait_cycles(12);
                send(make_entry(decoy, ATOMIC, flows[round == 2 ? 0 : 1]));
                wait_cycles(8);
                set_elig(queue, 32'd1 << a | 32'd1 << b);
                wait_queue_empty(queue, 60, "twin flows not delivered to their pins");
            end
            hold[a] = 1'b0;
            hold[b] = 1'b0;
            set_elig(queue, 32'd0);
            set_elig(decoy, 32'd1 << a | 32'd1 << b);
            wait_queue_empty(decoy, 60, "entries that set the landing bus not delivered");
            set_elig(decoy, 32'd0);
        endtask

        // A flow map word whose pick is complete while its consumer has another delivery in flight
        // lies outside the window. It pins a landing entry for one cycle only, so the entry must reach
        // the queue's new consumer.
        task automatic stale_word(input int queue);
            int drops_before;
            int helper;
            int old;
            int next;
            int flow;
            drops_before = drop_count;
            helper = (queue + 1) % QUEUES;
            old = random_below(CONSUMERS);
            next = (old + random_range(1, 31)) % CONSUMERS;
            flow = random_below(FLOWS);
            set_elig(queue, 32'd1 << old);
            send(make_entry(queue, ATOMIC, flow));
            wait_queue_empty(queue, 60, "atomic entry not delivered");
            drain(100);
            set_ring(helper, (37 * queue + 64) % SLOTS, 32);
            set_kind(helper, PARALLEL, 0);
            set_elig(helper, 32'd1 << old);
            hold[old] = 1'b1;
            send(make_entry(helper, PARALLEL, random32()));
            wait_queue_empty(helper, 60, "parallel entry not delivered");
            set_elig(queue, 32'd1 << next);
            send(make_entry(queue, ATOMIC, flow));
            wait_queue_empty(queue, 60, "entry held by a flow map word whose pick was complete");
            drain(100);
            set_elig(queue, 32'd0);
            set_elig(helper, 32'd0);
            set_ring(helper, 0, 0);
            set_kind(helper, ATOMIC, 0);
            if (drop_count != drops_before) begin
                fail($sformatf("queue %0d: entries of the pin tests were dropped", queue));
            end
        endtask

        // A flow whose entries are pinned to a consumer that leaves the queue's row must move to the
        // new consumer once the old one has completed them
        task automatic pins_move(input int queue);
            int drops_before;
            int old;
            int next;
            int flow;
            drops_before = drop_count;
            old = random_below(CONSUMERS);
            next = (old + random_range(1, 31)) % CONSUMERS;
            flow = random_below(FLOWS);
            set_share(old, 32);
            set_share(next, 32);
            hold[old] = 1'b1;
            set_elig(queue, 32'd1 << old);
            fifo_percent = 50;
            for (int k = 0; k < 40; k++) begin
                raw_entries.push_back(make_entry(queue, ATOMIC, flow));
            end
            wait_cycles(120);
            set_elig(queue, 32'd1 << next);
            hold[old] = 1'b0;
            wait_queue_empty(queue, 200, "pinned entries did not move to the new consumer");
            fifo_percent = 100;
            drain(200);
            set_elig(queue, 32'd0);
            set_share(old, 8);
            set_share(next, 8);
            if (drop_count != drops_before) begin
                fail($sformatf("queue %0d: entries of the pin tests were dropped", queue));
            end
        endtask

        // An entry that lands while the head leaves takes its pin from the flow map word, here with a
        // pick number whose bit 4 is set. It lands first in the cache, or second behind one entry,
        // where a single FIFO credit times the head's pick to its landing. Its consumer then leaves
        // the row, and the completion of that number must release the entry to the new consumer.
        task automatic pin_from_map(input int queue, input bit second);
            int drops_before;
            int helper;
            int old;
            int next;
            int flow;
            int padding;
            drops_before = drop_count;
            helper = (queue + 1) % QUEUES;
            old = random_below(CONSUMERS);
            next = (old + random_range(1, 31)) % CONSUMERS;
            flow = random_below(FLOWS);
            set_share(old, 8);
            set_share(next, 8);
            padding = (16 - (picks[old] + 1) % 32 + 32) % 32;
            set_ring(helper, (37 * queue + 64) % SLOTS, 32);
            set_kind(helper, PARALLEL, 0);
            set_elig(helper, 32'd1 << old);
            for (int k = 0; k < padding; k++) begin
                raw_entries.push_back(make_entry(helper, PARALLEL, random32()));
            end
            wait_queue_empty(helper, 200, "entries that set the pick number not delivered");
            drain(100);
            hold[old] = 1'b1;
            set_elig(queue, 32'd1 << old);
            send(make_entry(queue, ATOMIC, flow));
            wait_queue_empty(queue, 60, "atomic entry not delivered");
            set_share(old, 1);
            set_elig(queue, 32'd1 << old | 32'd1 << next);
            if (!second) begin
                raw_entries.push_back(make_entry(queue, ATOMIC, (flow + 1) % FLOWS));
                raw_entries.push_back(make_entry(queue, ATOMIC, flow));
            end else begin
                set_elig(helper, 32'd1 << next);
                fifo_hold = 1'b1;
                for (int k = 0; k < FIFO_DEPTH; k++) begin
                    raw_entries.push_back(make_entry(helper, PARALLEL, random32()));
                end
                raw_entries.push_back(make_entry(queue, ATOMIC, (flow + 1) % FLOWS));
                raw_entries.push_back(make_entry(queue, ATOMIC, (flow + 2) % FLOWS));
                wait_cycles(40);
                if (fifo_level != FIFO_DEPTH || expected[queue].size() != 2) begin
                    fail($sformatf("queue %0d: %0d FIFO entries and %0d entries cached before the timed pick", queue,
                                   fifo_level, expected[queue].size()));
                end

                // Enqueue in cycle n lands in cycle n+4, and a credit in cycle n+2 allows a pick in n+4
                raw_entries.push_back(make_entry(queue, ATOMIC, flow));
                wait_cycles(2);
                fifo_hold = 1'b0;
                wait_cycles(1);
                fifo_hold = 1'b1;
                wait_cycles(10);
                fifo_hold = 1'b0;
            end
            wait_cycles(30);
            if (expected[queue].size() != 1) begin
                fail($sformatf("queue %0d: %0d entries waiting, expected the one pinned to consumer %0d", queue,
                               expected[queue].size(), old));
            end
            set_elig(queue, 32'd1 << next);
            hold[old] = 1'b0;
            wait_queue_empty(queue, 60, "entry pinned by its flow map word did not move to the new consumer");
            drain(100);
            set_elig(queue, 32'd0);
            set_elig(helper, 32'd0);
            set_ring(helper, 0, 0);
            set_kind(helper, ATOMIC, 0);
            set_share(old, 8);
            if (drop_count != drops_before) begin
                fail($sformatf("queue %0d: entries of the pin tests were dropped", queue));
            end
        endtask

        task automatic run_pins();
            int bases [QUEUES];
            int sizes [QUEUES];
            use_slow_clock();
            random_layout(4, 5, bases, sizes);
            set_all_shares(8);
            set_delays(2, 0);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, bases[q], sizes[q]);
                set_kind(q, ATOMIC, random_below(CONSUMERS));
            end
            for (int q = 0; q < QUEUES; q++) begin
                say($sformatf("queue %0d: a head that follows its pick to a consumer without room", q));
                follow_without_room(q);
                say($sformatf("queue %0d: flows that differ in bit %0d, pinned to two consumers", q, q % 9));
                twin_flows(q);
            end
            if (drop_count != 0) begin
                fail($sformatf("%0d entries of the pin tests were dropped", drop_count));
            end
            drain(500);
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, 0, 0);
            end
            for (int q = 0; q < QUEUES; q++) begin
                say($sformatf("queue %0d: a pinned flow whose consumer leaves the row", q));
                set_ring(q, 37 * q % SLOTS, 44);
                pins_move(q);
                pin_from_map(q, 1'b0);
                pin_from_map(q, 1'b1);
                stale_word(q);
                set_ring(q, 0, 0);
            end
            drain(500);
            say("atomic traffic over shared flows with small shares");
            for (int phase = 0; phase < 3; phase++) begin
                setup_traffic(2, phase);
                use_functional_clock();
                producer_on = 1'b1;
                run_events(10);
                drain(5000);
                use_slow_clock();
                check_idle_registers();
            end
        endtask

        // Each queue alone at full rate, then with FIFO stalls that drop fourth read-aheads

        task automatic rate_test(input int queue, input int kind, input int length, input bit stalls);
            int        consumer;
            int        waited;
            bit [31:0] consumers;
            use_slow_clock();
            consumer = (3 * queue + 7 * kind) % CONSUMERS;
            set_ring(queue, (37 * queue + 50 * kind) % SLOTS, 48);
            consumers = kind == ATOMIC ? 32'hffff_ffff : (kind == PARALLEL ? random_consumers(4) : 32'd1 << consumer);
            set_kind(queue, kind, random_below(CONSUMERS));
            streams.delete();
            add_stream(queue, 0, kind == ATOMIC ? 15 : 0, -4);
            producer_percent = 100;
            producer_on = 1'b1;
            while (credit[queue] > 0) begin
                @(posedge clk);
            end
            wait_cycles(8);
            rate_queue = queue;
            rate_run = 0;
            rate_last = -10;
            rate_cycles = length;
            set_elig(queue, consumers);
            waited = 0;
            while (rate_cycles > 0) begin
                @(posedge clk);
                waited++;
                if (waited > length + 200) begin
                    fail($sformatf("queue %0d alone never delivered in five cycles in a row", queue));
                end
            end
            rate_queue = -1;
            if (stalls) begin
                for (int k = 0; k < 16; k++) begin
                    wait_cycles(random_range(2, 10));
                    fifo_hold = 1'b1;
                    wait_cycles(random_range(1, 5));
                    fifo_hold = 1'b0;
                end
            end
            drain(600);
            set_elig(queue, 32'd0);
            set_ring(queue, 0, 0);
        endtask

        // Two read-ahead requests in one cycle: queue first gets its entry now, queue second is
        // refilled by a pick. The round-robin serves first, which follows the last queue served, so
        // its entry leaves after the least latency.
        task automatic fetch_order(input int last, input int first, input int second);
            int consumer;
            int sent;
            consumer = (first + 3) % CONSUMERS;
            set_ring(last, 0, 8);
            set_ring(first, 8, 8);
            set_ring(second, 16, 8);
            set_kind(last, PARALLEL, 0);
            set_kind(first, PARALLEL, 0);
            set_kind(second, PARALLEL, 0);
            set_elig(first, 32'd1 << consumer);
            set_elig(second, 32'd1 << consumer);

            // Spend every FIFO credit on the second queue, then fill it
            fifo_hold = 1'b1;
            for (int k = 0; k < FIFO_DEPTH + 6; k++) begin
                raw_entries.push_back(make_entry(second, PARALLEL, random32()));
            end
            wait_cycles(60);
            if (fifo_level != FIFO_DEPTH || expected[second].size() != 6) begin
                fail($sformatf("fetch order: %0d FIFO entries and %0d entries waiting", fifo_level,
                               expected[second].size()));
            end

            // The last queue's read-ahead sets the round-robin's position
            send(make_entry(last, PARALLEL, random32()));
            wait_cycles(20);

            // One credit lets the second queue be picked two cycles on, which asks for its refill in the
            // cycle that the first queue asks for its new entry
            fifo_hold = 1'b0;
            @(posedge clk);
            raw_entries.push_back(make_entry(first, PARALLEL, random32()));
            @(posedge clk);
            sent = expected[first][0].sent;
            wait_queue_empty(first, 40, "entry not delivered in the fetch order test");
            if (last_delivered[first] - sent != ENQUEUE_TO_DELIVERY) begin
                fail($sformatf("queue %0d, read ahead after queue %0d against queue %0d, delivered %0d cycles after its enqueue",
                               first, last, second, last_delivered[first] - sent));
            end
            set_elig(last, 32'd1 << consumer);
            drain(200);
            set_elig(first, 32'd0);
            set_elig(second, 32'd0);
            set_elig(last, 32'd0);
            set_ring(last, 0, 0);
            set_ring(first, 0, 0);
            set_ring(second, 0, 0);
        endtask

        // Each consumer alone with a share, for every queue. The consumer holds its first four
        // completions, and its share is then lowered below them, which must stop its picks.
        task automatic consumer_sweep();
            for (int q = 0; q < QUEUES; q++) begin
                set_ring(q, 5 * q, 5);
                set_kind(q, q % 3, q);
                set_elig(q, 32'hffff_ffff);
            end
            set_all_shares(0);
            for (int c = 0; c < CONSUMERS; c++) begin
                int earlier;
                earlier = picks[c];
                set_share(c, 4);
                hold[c] = 1'b1;
                for (int q = 0; q < QUEUES; q++) begin
                    raw_entries.push_back(make_entry(q, q % 3, q));
                end
                wait_cycles(40);
                set_share(c, 1);
                wait_cycles(20);
                if (picks[c] != earlier + 4) begin
                    fail($sformatf("consumer %0d took %0d deliveries with a share of 4 and its completions held", c,
                                   picks[c] - earlier));
                end
                set_share(c, 4);
                drain(300);
                if (picks[c] != earlier + QUEUES) begin
                    fail($sformatf("consumer %0d took %0d of %0d entries with the only share", c, picks[c] - earlier,
                                   QUEUES));
                end
                set_share(c, 0);
            end
            for (int q = 0; q < QUEUES; q++) begin
                set_elig(q, 32'd0);
                set_ring(q, 0, 0);
            end
            set_all_shares(32);
        endtask

        task automatic run_rates();
            use_slow_clock();
            set_all_shares(32);
            set_robshr(128);
            set_delays(1, 0);
            for (int q = 0; q < QUEUES; q++) begin
                for (int kind = 0; kind < 3; kind++) begin
                    say($sformatf("queue %0d alone, kind %0d", q, kind));
                    rate_test(q, kind, kind == ATOMIC ? 100 : 40, 1'b1);
                end
            end
            for (int k = 0; k < 3; k++) begin
                say($sformatf("queue %0d alone past sequence number 511", 11 * k));
                rate_test(11 * k, ORDERED, 540, 1'b0);
            end
            use_slow_clock();
            say("every consumer alone with a share, for every queue");
            consumer_sweep();
            say("read-ahead requests that meet, for every queue");
            for (int first = 0; first < QUEUES; first++) begin
                int last;
                int second;
                last = (first + QUEUES - 1 - first % 2) % QUEUES;
                second = (first + 1 + random_below(QUEUES - 3)) % QUEUES;
                if (second == last) begin
                    second = (first + 1) % QUEUES;
                end
                fetch_order(last, first, second);
            end
            use_slow_clock();
            check_idle_registers();
        endtask

        // Shares, reorder credits and eligibility moved under traffic, and the counts read back

        task automatic run_shares();
            int most;
            int stalled;
            int seen;
            setup_traffic(1, 0);
            use_functional_clock();
            producer_on = 1'b1;
            for (int e = 0; e < 24; e++) begin
                int c;
                wait_cycles(random_range(20, 80));
                c = random_below(CONSUMERS);
                case (random_below(5))
                    0: begin
                        set_share(c, random_range(1, 6));
                        expect_reg(ADDR_SHARE + c, share_now[c], "SHARE after a write under traffic");
                    end
                    1: hold_until[c] = cycle + random_range(40, 160);
                    2: begin
                        set_robshr(random_range(1, 24));
                        expect_reg(ADDR_ROBSHR, robshr_now, "ROBSHR after a write under traffic");
                    end
                    3: set_elig(random_below(QUEUES), random_consumers(random_range(1, 3)));
                    default: expect_reg(ADDR_SHARE + c, share_now[c], "SHARE under traffic");
                endcase
            end

            say("in-flight and queue counts with every token held");
            for (int c = 0; c < CONSUMERS; c++) begin
                hold[c] = 1'b1;
            end
            wait_cycles(200);
            producer_on = 1'b0;
            stalled = 0;
            seen = deliveries;
            while (stalled < 40) begin
                @(posedge clk);
                stalled = deliveries == seen ? stalled + 1 : 0;
                seen = deliveries;
            end
            use_slow_clock();
            most = 0;
            for (int c = 0; c < CONSUMERS; c++) begin
                expect_reg(ADDR_INFLT + c, picks[c] - completions_sent[c], $sformatf("INFLT of consumer %0d", c));
                if (picks[c] - completions_sent[c] > picks[most] - completions_sent[most]) begin
                    most = c;
                end
            end
            for (int q = 0; q < QUEUES; q++) begin
                expect_reg(ADDR_QCOUNT + q, expected[q].size(), $sformatf("QCOUNT of queue %0d", q));
            end

            say("every share lowered below its consumer's deliveries in flight");
            for (int c = 0; c < CONSUMERS; c++) begin
                int flight;
                flight = picks[c] - completions_sent[c];
                if (flight >= 2) begin
                    set_share(c, random_range(1, flight - 1));
                    expect_reg(ADDR_SHARE + c, share_now[c], "SHARE below the in-flight count");
                    expect_reg(ADDR_INFLT + c, flight, "INFLT above the share");
                end
            end
            say("completions come back one consumer at a time, with the producers on");
            use_functional_clock();
            producer_on = 1'b1;
            for (int c = 0; c < CONSUMERS; c++) begin
                wait_cycles(15);
                hold[c] = 1'b0;
            end
            wait_cycles(300);
            drain(5000);
            use_slow_clock();
            check_idle_registers();
        endtask

        // Core resets under traffic and across ring accesses

        task automatic map_clear_timing();
            int start;
            core_reset_pulse(3);
            start = release_cycle;
            set_ring(0, 100, 8);
            set_kind(0, ATOMIC, 0);
            set_share(5, 4);
            set_elig(0, 32'd1 << 5);
            send(make_entry(0, ATOMIC, 77));
            if (cycle > start + 110) begin
                fail("the bench took too long to set up the atomic queue during the flow map clear");
            end
            wait_queue_empty(0, 300, "atomic entry not delivered after the flow map clear");
            if (last_delivered[0] != start + MAP_CLEAR_TO_DELIVERY) begin
                fail($sformatf("first atomic delivery %0d cycles after the reset, expected %0d", last_delivered[0] - start,
                               MAP_CLEAR_TO_DELIVERY));
            end
            drain(200);
        endtask

        // Eight flows, in rows 0 and 127 less one bit each, leave words naming pick number 1 of eight
        // consumers. After the next reset each consumer holds its new pick number 1, so a word that the
        // clear missed would pin its flow.
        task automatic stale_flow_words();
            int flows [8];
            for (int k = 0; k < 8; k++) begin
                flows[k] = 4 * (k == 7 ? 0 : 127 ^ 1 << k) + k % 4;
            end
            core_reset_pulse(3);
            wait_cycles(140);
            set_ring(1, 10, 8);
            set_kind(1, ATOMIC, 0);
            for (int k = 0; k < 8; k++) begin
                set_share(8 + k, 4);
                set_elig(1, 32'd1 << (8 + k));
                send(make_entry(1, ATOMIC, flows[k]));
                wait_queue_empty(1, 60, "atomic entry not delivered");
            end
            drain(200);
            core_reset_pulse(3);
            wait_cycles(140);
            set_ring(2, 30, 8);
            set_kind(2, PARALLEL, 0);
            for (int k = 0; k < 8; k++) begin
                set_share(8 + k, 4);
                hold[8 + k] = 1'b1;
            end
            set_share(20, 8);
            set_elig(2, 32'h0000_ff00);
            for (int k = 0; k < 8; k++) begin
                send(make_entry(2, PARALLEL, 0));
            end
            wait_queue_empty(2, 60, "parallel entries not delivered");
            for (int k = 0; k < 8; k++) begin
                if (picks[8 + k] != 1) begin
                    fail($sformatf("consumer %0d took %0d of the parallel entries, expected one", 8 + k, picks[8 + k]));
                end
            end
            set_ring(1, 10, 8);
            set_kind(1, ATOMIC, 0);
            set_elig(1, 32'd1 << 20);
            for (int k = 0; k < 8; k++) begin
                send(make_entry(1, ATOMIC, flows[k]));
            end
            wait_queue_empty(1, 60, "atomic flow held by a flow map word from before the reset");
            drain(200);
        endtask

        task automatic run_core_reset();
            int c;
            int q;
            bit answered;
            Packet packet;
            for (int round = 0; round < 3; round++) begin
                setup_traffic(1, round);
                send(make_entry(random_range(QUEUES, 63), PARALLEL, 0));
                use_functional_clock();
                producer_on = 1'b1;
                wait_cycles(random_range(300, 700));
                say($sformatf("core reset under traffic, round %0d", round));
                core_reset_pulse(random_range(2, 6));
                use_slow_clock();
                if (round == 0) begin
                    check_reset_values();
                end else begin
                    c = random_below(CONSUMERS);
                    q = random_below(QUEUES);
                    expect_reg(ADDR_ERROR, 0, "ERROR after reset");
                    expect_reg(ADDR_DROPS, 0, "DROPS after reset");
                    expect_reg(ADDR_ROBSHR, 0, "ROBSHR after reset");
                    expect_reg(ADDR_QRING + q, 0, "QRING after reset");
                    expect_reg(ADDR_QCFG + q, 0, "QCFG after reset");
                    expect_reg(ADDR_ELIG + 2 * q + round % 2, 0, "ELIG after reset");
                    expect_reg(ADDR_QCOUNT + q, 0, "QCOUNT after reset");
                    expect_reg(ADDR_SHARE + c, 0, "SHARE after reset");
                    expect_reg(ADDR_INFLT + c, 0, "INFLT after reset");
                end
            end

            say("ring requests that meet a core reset get one response each");
            use_functional_clock();
            for (int k = 0; k < 8; k++) begin
                int sent;
                c = random_below(CONSUMERS);
                sent = ring_headers_sent;
                ring_expected = 1;
                ring_rx.delete();
                ring_tx.push_back({2'(KIND_WRITE), 3'd0, 11'(ADDR_SHARE + c)});
                ring_tx.push_back(16'd9);
                while (ring_headers_sent == sent) begin
                    @(posedge clk);
                end
                wait_cycles(random_range(0, 120));
                core_reset_pulse(random_range(2, 5));
                wait_ring(RING_LIMIT + 4);
                if (ring_rx.size() != 1) begin
                    fail($sformatf("%0d responses to a write that met a core reset", ring_rx.size()));
                end
                packet = ring_rx.pop_front();
                if (packet.header[13:0] !== {3'd0, 11'(ADDR_SHARE + c)} || packet.header[15] !== 1'b1
                        || packet.data !== 16'd0) begin
                    fail($sformatf("response %h %h to a write that met a core reset", packet.header, packet.data));
                end

                // Performed before the reset, after it, or refused
                begin
                    int value;
                    read_reg(ADDR_SHARE + c, value);
                    if (value != 0 && (value != 9 || packet.header[14])) begin
                        fail($sformatf("SHARE %0d reads %0d after a write that met a core reset with response %h", c,
                                       value, packet.header));
                    end
                    share_now[c] = value;
                    share_limit[c] = value;
                end
            end

            say("ring requests while the core is in reset");
            use_slow_clock();
            for (int kind = KIND_READ; kind <= KIND_WRITE; kind++) begin
                core_reset_request = 150;
                while (!core_reset) begin
                    @(posedge clk);
                end
                ring_limit = 300;
                c = cycle;
                refuse_reg(kind, ADDR_SHARE + 3, 7, "request during a core reset");
                if (release_cycle < c || core_reset) begin
                    fail("a request to a core in reset was answered before the reset ended");
                end
                ring_limit = RING_SLOW_LIMIT;
                expect_reg(ADDR_SHARE + 3, 0, "SHARE written during a core reset");
            end

            say("flow map clear after a core reset");
            map_clear_timing();
            say("flow map words from before a core reset");
            stale_flow_words();
        endtask

        // Ring resets at every point of an access, with the core running and with it slow

        task automatic ring_reset_trial(input int offset, input int hold_cycles);
            int c;
            int old;
            int value;
            int sent;
            c = random_below(CONSUMERS);
            old = share_now[c];
            value = random_range(1, 6);
            if (value > share_limit[c]) begin
                share_limit[c] = value;
            end
            share_pending[c] = 1'b1;
            sent = ring_headers_sent;
            ring_rx.delete();
            ring_expected = 1;
            ring_tx.push_back({2'(KIND_WRITE), 3'd0, 11'(ADDR_SHARE + c)});
            ring_tx.push_back(16'(value));
            while (ring_headers_sent == sent) begin
                @(posedge ring_clk);
            end
            wait_ring(offset);
            ring_reset_request = hold_cycles;
            while (!ring_reset) begin
                @(posedge ring_clk);
            end
            while (ring_reset) begin
                @(posedge ring_clk);
            end

            // The read goes out in the first ring cycle after the reset and must be answered
            begin
                int now_value;
                read_reg(ADDR_SHARE + c, now_value);
                if (now_value != old && now_value != value) begin
                    fail($sformatf("SHARE %0d reads %0d after a ring reset, neither %0d nor %0d", c, now_value, old,
                                   value));
                end
            end
            set_share(c, value);
        endtask

        task automatic run_ring_reset();
            setup_traffic(0, 2);
            use_functional_clock();
            producer_on = 1'b1;
            for (int offset = 0; offset < 16; offset++) begin
                say($sformatf("ring reset %0d ring cycles after a request", offset));
                ring_reset_trial(offset, 2 + offset % 3);
            end
            drain(5000);

            say("ring resets with the core clock at 40 ns");
            core_period_ps = 40000;
            ring_limit = 100;
            wait_cycles(2);
            for (int offset = 0; offset < 44; offset++) begin
                ring_reset_trial(offset, 2);
            end
            use_slow_clock();
            check_idle_registers();
        endtask

        // Dropped entries, ERROR and DROPS

        task automatic expect_drop_registers(input string what);
            expect_reg(ADDR_ERROR, error_bits, $sformatf("ERROR after %s", what));
            expect_reg(ADDR_DROPS, drop_count, $sformatf("DROPS after %s", what));
        endtask

        task automatic clear_errors();
            write_reg(ADDR_ERROR, 'hffff);
            error_bits = 0;
        endtask

        task automatic drop_case(input logic [159:0] data, input int reason, input string what);
            int earlier;
            earlier = error_bits;
            error_bits = 0;
            send(data);
            if (error_bits != 1 << reason) begin
                fail($sformatf("bench expected %s to set ERROR bit %0d", what, reason));
            end
            error_bits |= earlier;
            wait_cycles(4);
            expect_drop_registers(what);
        endtask

        task automatic run_drops();
            int kinds [4];
            use_slow_clock();
            set_all_shares(4);
            kinds = '{PARALLEL, ATOMIC, ORDERED, BAD_TYPE};
            for (int q = 0; q < 4; q++) begin
                set_ring(q, 4 * q + 60, 4);
                set_kind(q, kinds[q], q);
            end
            set_kind(4, PARALLEL, 5);
            set_robshr(8);
            wait_cycles(140);

            say("each reason for a drop, alone and first of several");
            for (int k = 0; k < 4; k++) begin
                drop_case(make_entry(random_range(QUEUES, 63), k, random32()), DROP_MISSING, "an entry for a missing queue");
                clear_errors();
            end
            drop_case(make_entry(4, PARALLEL, 0), DROP_MISSING, "an entry for a disabled queue");
            drop_case(make_entry(4, BAD_TYPE, 0), DROP_MISSING, "a type 3 entry for a disabled queue");
            clear_errors();
            drop_case(make_entry(0, ATOMIC, 0), DROP_TYPE, "an atomic entry for a parallel queue");
            drop_case(make_entry(0, BAD_TYPE, 0), DROP_TYPE, "a type 3 entry");
            drop_case(make_entry(1, ORDERED, 0), DROP_TYPE, "an ordered entry for an atomic queue");
            drop_case(make_entry(2, PARALLEL, 0), DROP_TYPE, "a parallel entry for an ordered queue");
            drop_case(make_entry(3, BAD_TYPE, 0), DROP_TYPE, "a type 3 entry for a type 3 queue");
            drop_case(make_entry(3, PARALLEL, 0), DROP_TYPE, "a parallel entry for a type 3 queue");
            clear_errors();
            for (int q = 0; q < 3; q++) begin
                for (int k = 0; k < 4; k++) begin
                    send(make_entry(q, kinds[q], random32()));
                end
                drop_case(make_entry(q, kinds[q], 0), DROP_FULL, "an entry for a full ring");
            end
            drop_case(make_entry(0, ORDERED, 0), DROP_TYPE, "a mismatched entry for a full ring");
            expect_reg(ADDR_QCOUNT + 0, 4, "QCOUNT of a full ring");

            say("ERROR bits clear one at a time");
            write_reg(ADDR_ERROR, 'hfff8);
            expect_drop_registers("a write of 0 to the ERROR bits");
            for (int b = 0; b < 3; b++) begin
                write_reg(ADDR_ERROR, 1 << b);
                error_bits &= ~(1 << b);
                expect_drop_registers($sformatf("clearing ERROR bit %0d", b));
            end

            say("DROPS kept by other writes, cleared by its own");
            set_share(9, 5);
            set_robshr(12);
            set_elig(5, 32'h0001_0002);
            set_kind(5, ATOMIC, 3);
            write_reg(ADDR_ERROR, 0);
            expect_drop_registers("writes to other registers");
            write_reg(ADDR_DROPS, 'h1234);
            drop_count = 0;
            expect_drop_registers("a write to DROPS");

            say("a burst of drops, one in every cycle");
            for (int k = 0; k < 300; k++) begin
                raw_entries.push_back(make_entry(random_range(QUEUES, 63), random_below(4), 0));
            end
            while (raw_entries.size() > 0) begin
                @(posedge clk);
            end
            wait_cycles(4);
            expect_drop_registers("a burst of drops");

            say("queued entries delivered in order after the drops");
            for (int q = 0; q < 3; q++) begin
                set_elig(q, 32'h0000_0f00);
            end
            drain(500);
            check_idle_registers();

            say("DROPS saturates");
            for (int k = 0; k < 65600; k++) begin
                raw_entries.push_back(make_entry(QUEUES + k % 40, PARALLEL, 0));
            end
            while (raw_entries.size() > 0) begin
                @(posedge clk);
            end
            wait_cycles(4);
            expect_drop_registers("65,600 drops");
        endtask

        // Register writes under traffic take effect a fixed number of cycles after their request,
        // whichever row they write. The ring clock runs at exactly nine core periods here.

        task automatic measure_switch(input int queue, input int address, input int data, input int consumer,
                                      input int next, output int offset);
            switch_consumer = consumer;
            switch_successor = next;
            switch_cycle = -1;
            write_reg(address, data);
            wait_cycles(8);
            if (switch_cycle < 0) begin
                fail($sformatf("queue %0d: no delivery shows the write to 0x%03h", queue, address));
            end
            if (switch_gap != 1) begin
                fail($sformatf("queue %0d: delivery gap of %0d cycles at the write to 0x%03h", queue, switch_gap, address));
            end
            offset = switch_cycle - ring_header_core;
            switch_consumer = -1;
            switch_successor = -1;
        endtask

        task automatic run_timing();
            int reference [3];
            int offsets [3];
            set_delays(1, 0);
            reference = '{-1, -1, -1};
            for (int q = 0; q < QUEUES; q++) begin
                int low_first;
                int low_second;
                int high;
                int first_successor;
                int second_successor;
                low_first = q % 16;
                low_second = (q + 5) % 16;
                high = 16 + (q + 9) % 16;
                first_successor = q;
                second_successor = (q + 13) % CONSUMERS;
                for (int c = 0; c < CONSUMERS; c++) begin
                    if ((c == low_first || c == low_second || c == high) && share_now[c] != 32) begin
                        set_share(c, 32);
                    end
                end
                set_ring(q, (40 * q) % SLOTS, 40);
                set_kind(q, PARALLEL, first_successor);
                streams.delete();
                add_stream(q, 0, 0, 1);
                producer_on = 1'b1;
                while (credit[q] > 0) begin
                    @(posedge clk);
                end
                set_elig(q, 32'd1 << low_first);
                wait_cycles(20);

                // Low half moves to a second consumer, then the high half adds a third
                elig_pending[q] = 1'b1;
                elig_allow[q] |= 32'd1 << low_second;
                measure_switch(q, ADDR_ELIG + 2 * q, 1 << low_second, low_second, -1, offsets[0]);
                elig_now[q] = 32'd1 << low_second;
                elig_allow[q] = elig_now[q] | 32'd1 << high;
                measure_switch(q, ADDR_ELIG + 2 * q + 1, 1 << (high - 16), high, -1, offsets[1]);
                elig_now[q] = elig_allow[q];
                elig_pending[q] = 1'b0;

                // The successor moves
                successor_allow[q] |= 32'd1 << second_successor;
                measure_switch(q, ADDR_QCFG + q, PARALLEL | second_successor << 8, -1, second_successor, offsets[2]);
                successor[q] = second_successor;
                successor_allow[q] = 32'd1 << second_successor;

                say($sformatf("queue %0d: ELIG low, ELIG high and QCFG act %0d, %0d and %0d cycles after their requests", q,
                              offsets[0], offsets[1], offsets[2]));
                for (int k = 0; k < 3; k++) begin
                    if (reference[k] < 0) begin
                        reference[k] = offsets[k];
                    end else if (offsets[k] != reference[k]) begin
                        fail($sformatf("queue %0d: write %0d acts %0d cycles after its request, queue 0 took %0d", q, k,
                                       offsets[k], reference[k]));
                    end
                end
                drain(600);
                set_elig(q, 32'd0);
                set_ring(q, 0, 0);
            end
            check_idle_registers();
        endtask

    endclass

    // Test sequence

    initial begin
        Sequencer sequencer;
        int       seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "registers";
        end
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ seed * 32'h9e37_79b9;
        end
        foreach (test_name[i]) begin
            random_state = random_state * 33 + test_name[i];
        end
        if (random_state == 0) begin
            random_state = 1;
        end
        #1;
        if (test_name == "timing") begin
            ring_period_ps = 9 * functional_ps;
        end
        $display("camas_slice_tb: run %s, clk period %0d ps, ring_clk period %0d ps", test_name, functional_ps,
                 ring_period_ps);
        sequencer = new;
        sequencer.start();
        case (test_name)
            "workload": sequencer.run_workload();
            "registers": sequencer.run_registers();
            "traffic": sequencer.run_traffic(0);
            "mixed": sequencer.run_traffic(1);
            "pins": sequencer.run_pins();
            "rates": sequencer.run_rates();
            "shares": sequencer.run_shares();
            "core_reset": sequencer.run_core_reset();
            "ring_reset": sequencer.run_ring_reset();
            "drops": sequencer.run_drops();
            "timing": sequencer.run_timing();
            default: fail($sformatf("no run named %s", test_name));
        endcase
        $display("FIGURE cycles %0d", cycle);
        $display("%0d enqueues, %0d deliveries, at least %0d cycles from enqueue to delivery", enqueues, deliveries,
                 least_latency);
        $display("ring responses at the functional clocks within %0d ring cycles", ring_longest);
        $display("BENCH PASS");
        $finish;
    end

endmodule
