--- a/tb/txeq_tb.sv
+++ b/tb/txeq_tb.sv
@@ -46,6 +46,9 @@
   // The quarter-rate reset's second form raises the squelch copy on the third edge after the pin falls
   localparam int QTR_SQUELCH_EDGE = 2;
 
+  // Malformed-packet count in STATUS bits [27:22]
+  localparam int MALFORMED_LIMIT = 63;
+
   localparam int OP_NOP = 0;
   localparam int OP_TAP_WRITE = 1;
   localparam int OP_TAP_LOAD = 2;
@@ -321,6 +324,8 @@
   bit                         half_reset_model = 1'b1;
   longint                     half_reset_edge = 0;
   bit                         framing_model = 1'b0;
+  int                         malformed_model = 0;
+  int                         status_count = -1;
   int                         load_set_model = 0;
   bit                         load_set_known = 1'b1;
   bit                         load_since_reset = 1'b0;
@@ -365,6 +370,7 @@
   bit             qtr_reset_event = 1'b0;
   longint         packets_taken = 0;
   longint         responses_taken = 0;
+  longint         words_taken = 0;
 
   // Vectors from the reference model
   logic [TAP_WORD_BITS-1:0]               vector_taps [TRIBUTARIES + 1];
@@ -850,9 +856,9 @@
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
@@ -951,6 +957,8 @@
         expect_response(command.header, '1, 1'b0);
         expect_response(status, mask, 1'b1);
         framing_model = 1'b0;
+        status_count = malformed_model;
+        malformed_model = 0;
         busy_until(READY_AFTER_RESPONSE, 0, 0);
         response_edge = edge_index + STATUS_HEADER_EDGE;
       end
@@ -1019,8 +1027,12 @@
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
@@ -1246,13 +1258,13 @@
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
@@ -1338,6 +1350,51 @@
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
@@ -1366,6 +1423,7 @@
     end
     squelch_model = 1'b1;
     framing_model = 1'b0;
+    malformed_model = 0;
     load_set_model = 0;
     load_set_known = 1'b1;
     load_since_reset = 1'b0;
@@ -2203,6 +2261,61 @@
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
