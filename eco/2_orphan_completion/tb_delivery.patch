--- a/tb/camas_delivery_tb.sv
+++ b/tb/camas_delivery_tb.sv
@@ -162,17 +162,17 @@
     int          release_delay_max = 20;
     logic [31:0] injected [$];
 
-    // Orphan token timed to the next push for a consumer
+    // Orphan tokens timed to the next push for a consumer or to E3 of the next core reset
     int          orphan_at_push = -1;
     int          orphan_push_delay = 0;
     int          orphan_push_cycle = -1;
     logic [31:0] orphan_due = 32'd0;
     int          orphan_due_cycle = -1;
+    int          orphan_at_reset = -1;
 
     // Expected state of the partition
     Entry  history [CONSUMERS][$];
     int    occupancy [CONSUMERS];
-    int    orphan_cycle [CONSUMERS];
     int    pop_cycle [$];
     int    pop_consumer [$];
     int    release_out [CONSUMERS];
@@ -204,6 +204,11 @@
     bit [2:0] error_may = 3'd0;
     bit [2:0] error_clearing = 3'd0;
 
+    // STATUS bit 0, likewise
+    bit status_must = 1'b0;
+    bit status_may = 1'b0;
+    bit status_clearing = 1'b0;
+
     // Run figures
     int    deliveries = 0;
     int    releases = 0;
@@ -292,6 +297,13 @@
             && fold(token[14:13], token[31:24]) == fold(entry.data[137:136], entry.data[159:152]);
     endfunction
 
+    function automatic logic [31:0] orphan_token(input int consumer);
+        logic [31:0] token;
+        token = $urandom;
+        token[4:0] = 5'(consumer);
+        return token;
+    endfunction
+
     function automatic Entry make_offer(input int slice_number, input int entry_type, input int consumer,
                                         input int successor);
         Entry        entry;
@@ -370,6 +382,10 @@
                 injected.push_front(orphan_due);
                 orphan_due_cycle = -1;
             end
+            if (now == core_reset_last + 2 && orphan_at_reset >= 0) begin
+                injected.push_front(orphan_token(orphan_at_reset));
+                orphan_at_reset = -1;
+            end
             drive_tokens(now);
         end else if (now > core_reset_first) begin
             slice_valid = 4'($urandom);
@@ -407,7 +423,6 @@
             owed[c].delete();
             history[c].delete();
             occupancy[c] = 0;
-            orphan_cycle[c] = -1;
             release_out[c] = 0;
             release_share[c] = 0;
             release_share_low[c] = 0;
@@ -434,6 +449,8 @@
         last_crd_queue = 8'd0;
         error_must = 3'd0;
         error_may = 3'd0;
+        status_must = 1'b0;
+        status_may = 1'b0;
     endtask
 
     task automatic observe(input int now);
@@ -635,13 +652,7 @@
             deliveries++;
         end
         entry.cycle = now;
-
-        // Leave out a delivery whose place an orphan token has just popped
-        if (orphan_cycle[consumer] >= now - 2) begin
-            orphan_cycle[consumer] = -1;
-        end else begin
-            history[consumer].push_back(entry);
-        end
+        history[consumer].push_back(entry);
         owed[consumer].push_back(entry);
         occupancy[consumer] = (occupancy[consumer] + 1) % 64;
         if (owed[consumer].size() > HISTORY_DEPTH) begin
@@ -799,7 +810,7 @@
         consumer = int'(token[4:0]);
         tokens++;
         if (history[consumer].size() == 0) begin
-            take_orphan(now, consumer);
+            take_orphan();
             return;
         end
         pop_cycle.push_back(now);
@@ -823,13 +834,13 @@
         end
     endtask
 
-    // Pop an empty list, whose count wraps, with no other effect. A delivery to the consumer on
-    // dlv_valid one or two cycles later is written to the place that this pop passes, so the
-    // delivery's own token finds the list empty again.
-    task automatic take_orphan(input int now, input int consumer);
-        pop_cycle.push_back(now);
-        pop_consumer.push_back(consumer);
-        orphan_cycle[consumer] = now;
+    // Drop a token for an empty list and set STATUS bit 0
+    task automatic take_orphan();
+        if (status_clearing) begin
+            status_may = 1'b1;
+        end else begin
+            status_must = 1'b1;
+        end
         orphans++;
     endtask
 
@@ -1199,17 +1210,36 @@
             end
         endtask
 
-        // Orphan tokens of the base revision wrap the list count and leave STATUS at 0
+        task automatic expect_status(input string name);
+            bit          must;
+            logic [15:0] value;
+            cycles(4);
+            must = status_must;
+            reg_read(ADDR_STATUS, value);
+            cycles(4);
+            if (value[15:1] !== 15'd0 || (must && value[0] !== 1'b1) || (value[0] && !status_must && !status_may)) begin
+                fail($sformatf("%s: STATUS reads 0x%04h, expected 0x%04h", name, value, must));
+            end
+        endtask
+
+        task automatic clear_status();
+            status_clearing = 1'b1;
+            cycles(4);
+            status_must = 1'b0;
+            status_may = 1'b0;
+            reg_write(ADDR_STATUS, 1);
+            cycles(4);
+            status_clearing = 1'b0;
+        endtask
+
+        // An orphan token pops nothing and sets STATUS bit 0
         task automatic check_orphan_state(input int consumer);
-            expect_histcnt(consumer);
-            reg_expect(ADDR_STATUS, 0, "STATUS after an orphan token");
+            reg_expect(ADDR_HISTCNT + consumer, 0, "HISTCNT after an orphan token");
+            expect_status("STATUS after an orphan token");
         endtask
 
         task automatic send_orphan(input int consumer);
-            logic [31:0] token;
-            token = $urandom;
-            token[4:0] = 5'(consumer);
-            injected.push_back(token);
+            injected.push_back(orphan_token(consumer));
             cycles(8);
         endtask
 
@@ -1778,26 +1808,32 @@
             string ahead;
             ahead = lead == 1 ? "one cycle before" : "two cycles before";
             say($sformatf("orphan token %s a delivery to consumer %0d", ahead, consumer));
+            clear_status();
             hold[consumer] = 1'b1;
             orphan_at_push = consumer;
             orphan_push_delay = 2 - lead;
             offer(3, PARALLEL, consumer, 0);
             wait_offered(100, "the entry for the orphan token");
             cycles(10);
-            if (owed[consumer].size() != 1 || owed[consumer][0].cycle != orphan_push_cycle + 2) begin
+            if (history[consumer].size() != 1 || history[consumer][0].cycle != orphan_push_cycle + 2) begin
                 fail($sformatf("the entry pushed in cycle %0d was not delivered 2 cycles later", orphan_push_cycle));
             end
-            reg_expect(ADDR_HISTCNT + consumer, 0, $sformatf("HISTCNT after an orphan token %s a delivery", ahead));
+            expect_histcnt(consumer);
+            expect_status($sformatf("STATUS after an orphan token %s a delivery", ahead));
             expect_error($sformatf("ERROR after an orphan token %s a delivery", ahead));
             hold[consumer] = 1'b0;
             drain(1000, "the delivery after the orphan token");
-            reg_expect(ADDR_HISTCNT + consumer, 63, "HISTCNT after the token of the delivery");
+            reg_expect(ADDR_HISTCNT + consumer, 0, "HISTCNT after the token of the delivery");
             expect_error("ERROR after the token of the delivery");
         endtask
 
         task automatic run_orphan();
-            int consumer;
-            int other;
+            int          consumer;
+            int          other;
+            bit          answered;
+            logic [15:0] header;
+            logic [15:0] value;
+            int          latency;
 
             share_all(4);
             delays(1, 10, 1, 10);
@@ -1810,15 +1846,12 @@
             end
             drain(3000, "list use");
 
-            orphan_before_delivery((consumer + 8) % CONSUMERS, 2);
-            orphan_before_delivery((consumer + 9) % CONSUMERS, 1);
-
             say("orphan token for an empty list");
             send_orphan(consumer);
             check_orphan_state(consumer);
             expect_error("ERROR after an orphan token");
 
-            say("entries for the orphaned consumer are held");
+            say("the consumer of the orphan token carries on");
             offer(0, PARALLEL, consumer, 0);
             for (int i = 0; i < 3; i++) begin
                 offer(0, PARALLEL, other, 0);
@@ -1826,22 +1859,56 @@
             for (int i = 0; i < 60; i++) begin
                 offer(1 + i % 3, i % 4 == 3 ? ORDERED : PARALLEL, (other + i % 8) % CONSUMERS, other);
             end
-            wait_offered(2000, "orphaned consumer");
-            cycles(100);
-            if (!error_must[0]) begin
-                fail($sformatf("no source was seen held for consumer %0d", consumer));
-            end
-            expect_error("ERROR with an orphaned consumer");
-
-            say("second orphan token");
-            send_orphan(consumer);
-            check_orphan_state(consumer);
+            drain(3000, "traffic after an orphan token");
+            expect_error("ERROR after traffic to the consumer of an orphan token");
+            expect_status("STATUS after traffic");
+
+            say("second orphan token while STATUS bit 0 is set");
+            send_orphan(other);
+            check_orphan_state(other);
             expect_error("ERROR after a second orphan token");
 
-            say("a core reset clears the orphaned list");
+            say("STATUS bit 0 clears only where a 1 is written");
+            reg_write(ADDR_STATUS, 16'hFFFE);
+            expect_status("STATUS after writing 0xFFFE");
+            clear_status();
+            expect_status("STATUS after writing 0x1");
+
+            orphan_before_delivery(consumer, 2);
+            orphan_before_delivery(consumer, 1);
+
+            // The read at E3 is the first flit that the node takes
+            say("STATUS, still set, read in the first ring cycle after a ring reset");
+            ring_reset_request = 2;
+            while (ring_reset_request > 0 || ring_cycle < ring_reset_first + 2) begin
+                @(posedge ring_clk);
+            end
+            ring_send({2'(READ), 3'd0, 11'(ADDR_STATUS)}, 16'd0);
+            ring_receive(ring_limit, answered, header, value, latency);
+            if (!answered || ring_sent != ring_reset_last + 2 || header !== {2'b10, 3'd0, 11'(ADDR_STATUS)}
+                || value !== 16'd1) begin
+                fail($sformatf("STATUS read sent in ring cycle %0d, E3 %0d of a ring reset: response %b, header 0x%04h, data 0x%04h",
+                               ring_sent, ring_reset_last + 2, answered, header, value));
+            end
+            ring_cycles(4);
+
+            say("STATUS read right after a core reset with tokens driven in it");
             reset_core(6);
+            reg_expect(ADDR_STATUS, 0, "STATUS right after a core reset");
             expect_histcnt(consumer);
             reg_expect(ADDR_ERROR, 0, "ERROR after the core reset");
+
+            say("orphan token in the first cycle after a core reset");
+            orphan_at_reset = other;
+            reset_core(6);
+            if (orphan_at_reset >= 0) begin
+                fail("no orphan token was sent at E3 of the core reset");
+            end
+            expect_status("STATUS after an orphan token at E3");
+            reg_expect(ADDR_HISTCNT + other, 0, "HISTCNT after an orphan token at E3");
+            clear_status();
+            expect_status("STATUS after its clear");
+
             share_all(4);
             traffic(120, 20, 0, CONSUMERS - 1, 4'hF);
             for (int i = 0; i < 8; i++) begin
@@ -2033,6 +2100,7 @@
             end
             drain(20000, "the run");
             expect_error("ERROR at the end of the run");
+            expect_status("STATUS at the end of the run");
             expect_robcnt();
             expect_histcnt($urandom_range(CONSUMERS - 1));
             $display("FIGURE cycles %0d", cycle);
@@ -2089,7 +2157,6 @@
             hold[c] = 1'b0;
             corrupt_bit[c] = -1;
             occupancy[c] = 0;
-            orphan_cycle[c] = -1;
             release_out[c] = 0;
             release_share[c] = 0;
             release_share_low[c] = 0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -789,13 +789,15 @@
 tokens        Correct tokens, then one token with each of bits 5 to 31 inverted, on first
               deliveries, ordered first deliveries and releases. Each sets ERROR bit 1 and
               still completes its delivery. A write of 0x5 to ERROR must leave bit 1 set.
-orphan        A consumer uses all 32 places of its list. Two other consumers each get an
-              orphan token with the fields of their next delivery, two cycles and one cycle
-              before it, and HISTCNT must read 0 after the delivery and 63 after its own
-              token, with no completion and no mismatch. Then the first consumer gets an
-              orphan token, which leaves HISTCNT at 63 and STATUS at 0. An entry for it holds
-              its slice while the others carry on. A second orphan leaves HISTCNT at 62 with
-              no completion and no mismatch, and a core reset clears the lists.
+orphan        A consumer uses all 32 places of its list and then gets an orphan token, which
+              leaves HISTCNT at 0 and sets STATUS bit 0. The consumer then takes traffic with
+              ERROR at 0, another consumer gets a second orphan token while the bit is set,
+              and a write of 0xFFFE leaves the bit set where a write of 0x1 clears it. Then
+              orphan tokens with the fields of the next delivery to their consumer come two
+              cycles and one cycle before it, and HISTCNT must read 1 after each delivery.
+              STATUS is read at E3 of a ring reset (set) and right after a core reset with
+              tokens driven in it (clear), and an orphan token at E3 of a core reset must
+              set it.
 core_reset    Three core resets of 2 to 20 cycles, each while every slice FIFO holds a head
               and a release waits, with noise on every core input, then the registers read
               at their reset values. A write during a 2,000-cycle core reset gets an error
@@ -824,16 +826,17 @@
                    than RELSHR releases in flight, where a release token counts from 3 cycles
                    after it
 History lists      HISTCNT counts each delivery from the cycle after its grant and each token
-                   from 2 cycles after it, modulo 64. A token for an empty list takes the place
-                   of a delivery to its consumer on ``dlv_valid`` one or two cycles after the
-                   token's cycle on ``cmp_valid``, which its own token then finds empty. No
-                   consumer has more than 32 deliveries outstanding
+                   from 2 cycles after it. A token is dropped if no delivery to its consumer is
+                   outstanding, that is none was on ``dlv_valid`` up to the token's cycle on
+                   ``cmp_valid``. No consumer has more than 32 deliveries outstanding
 Completion         ``rel_valid`` of the source slice and ``rel_cq`` 3 cycles after each token
                    that completes a slice's entry, and at no other time
 Reorder buffer     One ``rob_credit`` of the owner for the oldest slot, at least 4 cycles after
                    its token and only once the release before it has left
 ERROR              Every bit whose event surely happened since the last clearing write is set,
                    and no bit whose event cannot have happened
+STATUS             Bit 0 is set if an orphan token surely came since the last clearing write
+                   or core reset, and clear if none can have. The other bits read 0
 Idle outputs       ``dlv_*`` and ``crd_*`` data keep their value while their valid is 0, and
                    every output reads 0 from the second cycle of a core reset
 Ring               One response per request within 11 ring cycles at the functional core
@@ -853,8 +856,6 @@
 Reorder done bits    slot 77 always done                               ordered     slot 77 of slice 1 retired before its token
 Release count        a release and a release completion of consumer    ordered     merge passed over source 4 (winner -1, last
                      17 in one cycle count up                                      winner 4)
-Completion count     a list whose count has wrapped still completes    orphan      rel_valid 0010 (consumer 18) with no completion of
-                                                                                   a slice's entry
 RELSHR reset         RELSHR of consumer 9 resets to 4                  registers   RELSHR after reset (0x009) reads 0x0004
 Credit port          ``crd_port`` taken one bit low                    merge       credit 1 port 9 queue 0x14, expected port 20
 History fold         fold leaves out user bits 3:0                     tokens      ERROR after correct tokens reads 0x0002
@@ -863,8 +864,6 @@
                                                                                    beyond 000
 Request after a      ring side stops waiting for the acknowledge to    ring_reset  no response to the first request after a ring
 ring reset           fall                                                          reset 3 ring cycles into a write
-Orphan one cycle     completion checks the entry that is written in    orphan      rel_valid 0010 (consumer 27) with no completion of
-before delivery      the cycle of its read                                         a slice's entry
 ===================  ================================================  ==========  ==================================================
 
 The checks added for the changed revision were run the same way, with the
@@ -883,6 +882,16 @@
                                                                                   reorder slots held
 Last winner kept   a release that wins by priority moves the        reorder_full  merge passed over source 1 (winner 0, last
                    round-robin pointer                                            winner 0)
+Orphan dropped     orphan token pops its list (the frozen RTL)      orphan        HISTCNT after an orphan token (0x052) reads
+                                                                                  0x003f, expected 0x0000
+Orphan meets push  a token registered in the grant cycle of a       orphan        HISTCNT of consumer 18 reads 0, expected 1
+                   delivery to its empty list pops it
+Orphan one cycle   a token counts an entry that is not yet written  orphan        HISTCNT of consumer 18 reads 0, expected 1
+before delivery
+STATUS reset       STATUS has no reset                              orphan        STATUS right after a core reset (0x020) reads
+                                                                                  0x0001, expected 0x0000
+STATUS clear       any write to STATUS clears bit 0                 orphan        STATUS after writing 0xFFFE: STATUS reads
+                                                                                  0x0000, expected 0x0001
 =================  ===============================================  ============  =================================================
 
 With this bench alone, ``--only mutants`` catches 30 of 30 and 20 of 20 of
@@ -893,13 +902,14 @@
 of consumer 21 on the falling edge, which moves a write by half a cycle.
 
 The delivery bench leaves out shift mode and ``scan_out`` (``make
 scan-ports`` checks the RTL's ``scan_out`` of the partition's instance inside
 the top), the cycle in
-which a register write takes effect, an error event in the cycle of its
-clearing write, and a flit that reaches the node behind its own response,
-which needs a second request before the first one's response. ``rel_cq`` is
-checked only while ``rel_valid`` is 1. With the core clock at 10 ns the
-interface leaves the first response after a ring reset open, so the run
-checks only that it comes and then reads the register again. A ring reset
-two ring cycles into a write of RELSHR gives the read at E3 the old value,
-while the next read returns the new one.
+which a register write takes effect, an error event or orphan token in the
+cycle of its clearing write, a STATUS read in the cycle in which an orphan
+token sets bit 0, and a flit that reaches the node behind its own response,
+which needs a second request before the first one's response. ``rel_cq``
+is checked only while ``rel_valid`` is 1.
+With the core clock at 10 ns the interface leaves the first response after a
+ring reset open, so the run checks only that it comes and then reads the
+register again. A ring reset two ring cycles into a write of RELSHR gives
+the read at E3 the old value, while the next read returns the new one.
