--- a/tb/txeq_tb.sv
+++ b/tb/txeq_tb.sv
@@ -46,6 +46,13 @@
   // The quarter-rate reset's second form raises the squelch copy on the third edge after the pin falls
   localparam int QTR_SQUELCH_EDGE = 2;
 
+  // Output budget of pkt_in_ready_o, and the length of a quarter reset under a held word
+  localparam real READY_BUDGET_NS = 1.6;
+  localparam int HELD_RESET_CYCLES = 36;
+
+  // Malformed-packet count in STATUS bits [27:22]
+  localparam int MALFORMED_LIMIT = 63;
+
   localparam int OP_NOP = 0;
   localparam int OP_TAP_WRITE = 1;
   localparam int OP_TAP_LOAD = 2;
@@ -321,6 +328,8 @@
   bit                         half_reset_model = 1'b1;
   longint                     half_reset_edge = 0;
   bit                         framing_model = 1'b0;
+  int                         malformed_model = 0;
+  int                         status_count = -1;
   int                         load_set_model = 0;
   bit                         load_set_known = 1'b1;
   bit                         load_since_reset = 1'b0;
@@ -363,8 +372,10 @@
   bit             sink_hold = 1'b0;
   int             stall_left = 0;
   bit             qtr_reset_event = 1'b0;
+  bit             source_held = 1'b0;
   longint         packets_taken = 0;
   longint         responses_taken = 0;
+  longint         words_taken = 0;
 
   // Vectors from the reference model
   logic [TAP_WORD_BITS-1:0]               vector_taps [TRIBUTARIES + 1];
@@ -850,9 +861,9 @@
     logic [31:0] status;
     bit pointer_moving;
     pointer_moving = capture_armed && sample_mode != SAMPLES_OFF && !squelch_model;
-    status = {squelch_model, capture_armed, capture_wrapped, framing_model, 6'd0, 6'(switch_set_model), 2'd0,
+    status = {squelch_model, capture_armed, capture_wrapped, framing_model, 6'(malformed_model), 6'(switch_set_model), 2'd0,
               6'(load_set_model), 8'(capture_pointer)};
-    mask = 32'hf03f_3fff;
+    mask = 32'hffff_3fff;
     if (!capture_pointer_known || pointer_moving) mask &= ~32'h2000_00ff;
     if (!switch_set_known) mask &= ~32'h003f_0000;
     if (!load_set_known) mask &= ~32'h0000_3f00;
@@ -951,6 +962,8 @@
         expect_response(command.header, '1, 1'b0);
         expect_response(status, mask, 1'b1);
         framing_model = 1'b0;
+        status_count = malformed_model;
+        malformed_model = 0;
         busy_until(READY_AFTER_RESPONSE, 0, 0);
         response_edge = edge_index + STATUS_HEADER_EDGE;
       end
@@ -1019,8 +1032,12 @@
     if (pkt_in_valid_i && ready_previous && rst_qtr_n && !qtr_reset_event) begin
       word = source_queue.pop_front();
       took_word = 1'b1;
+      words_taken++;
       if (ready_rule == READY_AFTER_RESET) ready_rule = READY_IDLE;
-      if (word.malformed) framing_model = 1'b1;
+      if (word.malformed) begin
+        framing_model = 1'b1;
+        if (malformed_model < MALFORMED_LIMIT) malformed_model++;
+      end
       if (word.ends_command) begin
         command = command_queue.pop_front();
         opcode = int'(command.header[31:28]);
@@ -1059,12 +1076,12 @@
       end else if (expected_responses.size() == 0) check(!pkt_out_valid_o, "pkt_out_valid_o high with no response due");
     end
 
-    // Offer the next source word
-    if (rst_qtr_n && source_queue.size() > 0 && hold_left == 0) begin
+    // Offer the next source word, unless a test holds its own word on the pins
+    if (rst_qtr_n && !source_held && source_queue.size() > 0 && hold_left == 0) begin
       pkt_in_valid_i = 1'b1;
       pkt_in_data_i = source_queue[0].data;
       pkt_in_last_i = source_queue[0].last;
-    end else begin
+    end else if (!source_held) begin
       pkt_in_valid_i = 1'b0;
       pkt_in_data_i = draw.bits32();
       pkt_in_last_i = draw.below(2) == 1;
@@ -1246,13 +1263,13 @@
     int waited;
     longint progress;
     waited = 0;
-    progress = packets_taken + responses_taken;
+    progress = packets_taken + responses_taken + words_taken;
     while (source_queue.size() > 0 || expected_responses.size() > 0 ||
            ready_rule == READY_AT || ready_rule == READY_WITHIN || ready_rule == READY_AFTER_RESPONSE) begin
       @(tick);
       waited++;
-      if (packets_taken + responses_taken != progress) begin
-        progress = packets_taken + responses_taken;
+      if (packets_taken + responses_taken + words_taken != progress) begin
+        progress = packets_taken + responses_taken + words_taken;
         waited = 0;
       end
       if (waited > 400) fail("packet port made no progress in 400 cycles");
@@ -1338,6 +1355,51 @@
     check(expected_responses.size() == 0 && !pkt_out_valid_o, "a response is left over");
   endtask
 
+  // Malformed packets
+
+  // Queue a word that the port drops as part of the packet before it
+  task automatic queue_dropped(input logic [31:0] data, input bit last);
+    source_word_t word;
+    word.data = data;
+    word.last = last;
+    word.ends_command = 1'b0;
+    word.malformed = 1'b0;
+    word.gap = 4'd0;
+    source_queue.push_back(word);
+  endtask
+
+  // Queue one malformed packet of each kind in turn, with the words dropped after it
+  task automatic malformed_packet(input int kind);
+    int length;
+    case (kind % 4)
+      0: queue_packet(header_of(draw.range(10, 15), 0, 0), '0, 1, 0, 1'b0, 1'b0);
+      1: begin
+        length = draw.range(2, 4);
+        queue_packet(header_of(draw.range(10, 15), 0, 0), draw.store_word(1'b0), length, length - 1, 1'b0, 1'b0);
+      end
+      2: begin
+        length = draw.range(1, 8);
+        queue_packet(header_of(OP_TAP_WRITE, draw.below(TRIBUTARIES), 62), draw.store_word(1'b0), length, length - 1,
+                     1'b0, 1'b0);
+      end
+      default: begin
+        length = draw.range(10, 12);
+        queue_packet(header_of(OP_TAP_WRITE, draw.below(TRIBUTARIES), 62), draw.store_word(1'b0), length, length - 1,
+                     1'b0, 1'b0);
+      end
+    endcase
+  endtask
+
+  // Send a STATUS and check its count against both the model and the figure that the case gives
+  task automatic status_reads(input int count);
+    status();
+    check(status_count == count, $sformatf("the bench model counted %0d malformed packets before the STATUS, the case gives %0d",
+                                           status_count, count));
+    check(received_log.size() > 0 && int'(received_log[$][27:22]) == count,
+          $sformatf("STATUS reads %0d malformed packets, expected %0d", received_log[$][27:22], count));
+    $display("  STATUS reads a malformed-packet count of %0d", received_log[$][27:22]);
+  endtask
+
   // Model of each domain's reset
 
   function automatic void fast_reset_asserted();
@@ -1366,6 +1428,7 @@
     end
     squelch_model = 1'b1;
     framing_model = 1'b0;
+    malformed_model = 0;
     load_set_model = 0;
     load_set_known = 1'b1;
     load_since_reset = 1'b0;
@@ -1377,7 +1440,7 @@
     hold_left = 0;
     response_edge = -1;
     ready_rule = READY_AFTER_RESET;
-    pkt_in_valid_i = 1'b0;
+    if (!source_held) pkt_in_valid_i = 1'b0;
   endfunction
 
   task automatic check_port_forced_low();
@@ -1781,6 +1844,153 @@
     status();
   endtask
 
+  // Quarter reset with one word held on the packet pins, called right after the tick of a clk_qtr edge
+  // rst_qtr_n falls 3/8 of a period into the given clk_fast cycle after that edge. The word stays on the pins
+  // through the first clk_qtr edge at least READY_BUDGET_NS after the fall, and through extra_edges more. A late
+  // word is raised only after the first clk_qtr edge that follows the fall.
+  task automatic hold_across_reset(input string name, input logic [31:0] data, input int phase, input int extra_edges,
+                                   input bit late);
+    longint start_edge;
+    longint fall_edge;
+    longint first_edge;
+    longint word_edge;
+    longint last_edge;
+    bit ready_at_fall;
+    string offer;
+    start_edge = cycle;
+
+    // Offer the word
+    source_held = 1'b1;
+    if (!late) begin
+      pkt_in_valid_i = 1'b1;
+      pkt_in_data_i = data;
+      pkt_in_last_i = 1'b1;
+    end
+
+    // Assert rst_qtr_n under the word
+    wait_cycles(phase);
+    #(period_ns / 8.0);
+    ready_at_fall = pkt_in_ready_o;
+    rst_qtr_n = 1'b0;
+    qtr_reset_asserted();
+    fall_edge = cycle;
+
+    // Find the clk_qtr edges after the fall
+    first_edge = fall_edge + 1;
+    while (!is_qtr_edge(first_edge)) first_edge++;
+    word_edge = first_edge;
+    while (real'(word_edge - fall_edge) * period_ns - 3.0 * period_ns / 8.0 < READY_BUDGET_NS) word_edge += 4;
+    last_edge = word_edge + 4 * extra_edges;
+
+    // A held word on an edge inside the ready budget can only be judged if ready was low before the fall too
+    if (late) check(word_edge > first_edge, $sformatf("late %s would miss clk_qtr edge %0d", name, word_edge));
+    else check(word_edge == first_edge || !ready_at_fall,
+               $sformatf("%s sits on clk_qtr edge %0d, inside the ready budget after the fall", name, first_edge));
+    offer = late ? string'("raised after the fall") : string'("held across the fall");
+    $display("  %s: fall in cycle %0d after clk_qtr edge %0d, ready %0b, word %s, first edge past the budget %0d, held to %0d",
+             name, phase, start_edge, ready_at_fall, offer, word_edge, last_edge);
+    check_port_forced_low();
+
+    // Raise a late word
+    if (late) begin
+      wait_until(first_edge);
+      pkt_in_valid_i = 1'b1;
+      pkt_in_data_i = data;
+      pkt_in_last_i = 1'b1;
+    end
+
+    // Keep the word offered with ready low
+    while (cycle < last_edge) begin
+      @(tick);
+      check(!pkt_in_ready_o, "pkt_in_ready_o rose while rst_qtr_n is asserted");
+    end
+    pkt_in_valid_i = 1'b0;
+    source_held = 1'b0;
+
+    // Release the reset
+    wait_until(fall_edge + HELD_RESET_CYCLES);
+    release_reset("qtr");
+  endtask
+
+  // Leave squelch after a quarter reset and compare the outputs with the kept active set
+  task automatic resume_after_reset();
+    longint compared;
+    squelch(1'b0);
+    compared = valid_output_cycles;
+    measuring = 1'b1;
+    wait_cycles(40);
+    measuring = 1'b0;
+    check(valid_output_cycles - compared >= 32,
+          $sformatf("only %0d output cycles compared after the quarter reset", valid_output_cycles - compared));
+    status();
+  endtask
+
+  task automatic run_reset_qtr_word();
+    int opcodes [2] = '{OP_TAP_SWITCH, OP_CAPTURE_ARM};
+    string names [2] = '{"TAP_SWITCH", "CAPTURE_ARM"};
+    logic [TAP_WORD_BITS-1:0] data;
+    longint taken;
+
+    // Make set 24 active on traffic
+    write_set(24, 1'b0);
+    write_set(25, 1'b0);
+    write_set(26, 1'b0);
+    load_and_switch(24);
+    squelch(1'b0);
+    sample_mode = SAMPLES_RANDOM;
+    wait_cycles(40);
+
+    $display("phase: capture armed and frozen on traffic");
+    command(OP_CAPTURE_ARM);
+    command(OP_CAPTURE_FREEZE, 0, 0, 4);
+    wait_packets();
+    status();
+
+    foreach (opcodes[index]) begin
+      $display("phase: %s held across rst_qtr_n in each clk_fast cycle of a clk_qtr period, set 24 active, set 25 loaded",
+               names[index]);
+      for (int phase = 0; phase < 4; phase++)
+        for (int extra = 0; extra < 2; extra++) begin
+          // Load set 25 again. In the last cycle the next clk_qtr edge is inside the ready budget of the fall, so
+          // the word is offered during the load and that edge is its Q2, where ready was low before the fall too.
+          taken = load_edge;
+          command(OP_TAP_LOAD, 0, 25);
+          if (phase < 3) begin
+            wait_packets();
+            while (!is_qtr_edge(cycle)) @(tick);
+          end else begin
+            while (load_edge == taken) @(tick);
+            wait_until(load_edge + LOAD_DONE_EDGE - 4);
+          end
+          hold_across_reset(names[index], header_of(opcodes[index], 0, 0), phase, extra, 1'b0);
+          resume_after_reset();
+        end
+    end
+
+    $display("phase: ninth word of a TAP_WRITE held across rst_qtr_n in each clk_fast cycle of a clk_qtr period");
+    for (int phase = 0; phase < 4; phase++)
+      for (int extra = 0; extra < 2; extra++) begin
+        data = draw.store_word(1'b0);
+        queue_dropped(header_of(OP_TAP_WRITE, phase, 26), 1'b0);
+        for (int k = 0; k < 7; k++) queue_dropped(data[32 * k +: 32], 1'b0);
+        while (source_queue.size() > 0) @(tick);
+
+        // Raise the word after the fall in the last cycle. Held across that fall, it would sit on the next
+        // clk_qtr edge inside the ready budget, and the port is never busy in the middle of a packet.
+        hold_across_reset("TAP_WRITE word 9", data[32 * 7 +: 32], phase, extra, phase == 3);
+        resume_after_reset();
+        command(OP_TAP_READ, phase, 26);
+        wait_packets();
+      end
+
+    $display("phase: switch and TAP_WRITE after the resets");
+    load_and_switch(25);
+    wait_cycles(40);
+    tap_write(0, 26, draw.store_word(1'b0));
+    command(OP_TAP_READ, 0, 26);
+    status();
+  endtask
+
   task automatic run_sync();
     // Sequence of target phases that meets every counter value at every target phase once
     int targets [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
@@ -2203,6 +2413,61 @@
     reset_all(1'b1);
     read_set(56);
     status();
+
+    check_malformed_count();
+  endtask
+
+  task automatic check_malformed_count();
+    $display("phase: malformed-packet count, two packets back to back");
+    malformed_packet(0);
+    malformed_packet(2);
+    status_reads(2);
+
+    $display("phase: malformed-packet count held over 300 ns of idle");
+    malformed_packet(3);
+    wait_packets();
+    wait_cycles(int'($ceil(300.0 / period_ns)));
+    status_reads(1);
+
+    $display("phase: malformed-packet count saturates at %0d", MALFORMED_LIMIT);
+    for (int packet = 0; packet < MALFORMED_LIMIT + 1; packet++) malformed_packet(packet);
+    status_reads(MALFORMED_LIMIT);
+    status_reads(0);
+
+    $display("phase: malformed-packet count cleared by the quarter reset");
+    malformed_packet(1);
+    wait_packets();
+    assert_reset("qtr");
+    wait_cycles(40);
+    release_reset("qtr");
+    status_reads(0);
+
+    // Put a header that would itself be malformed into each dropped tail, so it must not count again
+    $display("phase: long packets with malformed headers in their dropped tails");
+    queue_packet(header_of(OP_TAP_WRITE, 3, 62), draw.store_word(1'b0), 9, -1, 1'b0, 1'b0);
+    queue_dropped(header_of(OP_TAP_LOAD, 0, 7), 1'b0);
+    queue_dropped(header_of(14, 0, 0), 1'b1);
+    status_reads(1);
+    queue_packet(header_of(13, 0, 0), {224'd0, header_of(OP_TAP_WRITE, 1, 62)}, 2, 1, 1'b0, 1'b0);
+    status_reads(1);
+
+    $display("phase: malformed-packet count kept over a fast reset");
+    for (int packet = 0; packet < 3; packet++) malformed_packet(packet);
+    wait_packets();
+    assert_reset("fast");
+    wait_cycles(12);
+    release_reset("fast");
+    wait_cycles(40);
+    status_reads(3);
+
+    $display("phase: malformed-packet count kept over a half reset");
+    for (int packet = 0; packet < 3; packet++) malformed_packet(packet + 1);
+    wait_packets();
+    assert_reset("half");
+    wait_cycles(24);
+    release_reset("half");
+    wait_cycles(24);
+    status_reads(3);
   endtask
 
   task automatic read_vectors();
@@ -2350,7 +2615,14 @@
       end
       "reset_fast": run_reset_fast();
       "reset_half": run_reset_half();
-      "reset_qtr": run_reset_qtr();
+      "reset_qtr": begin
+        run_reset_qtr();
+        run_reset_qtr_word();
+      end
+      "reset_qtr_word": begin
+        power_up();
+        run_reset_qtr_word();
+      end
       "sync": run_sync();
       "squelch": run_squelch();
       "taps": run_taps();
