--- a/rtl/txeq_packet_port.sv
+++ b/rtl/txeq_packet_port.sv
@@ -46,6 +46,7 @@
   } state_t;
 
   localparam int INDEX_BITS = $clog2(TAP_WRITE_WORDS);
+  localparam int MALFORMED_COUNT_BITS = 6;
 
   state_t state_q;
   state_t state_d;
@@ -56,13 +57,24 @@
   logic out_valid_q;
   logic out_last_q;
 
+  // Block the handshakes until the port's own reset has acted
+  // The pins are forced low from the reset's asynchronous assertion, and the port takes a word or advances a
+  // response only on a handshake that the pins show.
+  // After a reset of all three domains the first clk_qtr edge only loads qtr_reset, so ready and valid
+  // would show their power-up values for one clk_qtr cycle if only the asynchronous form held them.
+  logic handshake_blocked;
+  logic out_ready;
+
+  assign handshake_blocked = qtr_reset_async || qtr_reset_fast || qtr_reset;
+  assign out_ready = pkt_out_ready_i && !handshake_blocked;
+
   // Decode the word on the port
   logic accept;
   logic [OPCODE_BITS-1:0] opcode;
   logic [OPCODE_BITS-1:0] command_opcode;
   logic known;
 
-  assign accept = pkt_in_valid_i && ready_q;
+  assign accept = pkt_in_valid_i && ready_q && !handshake_blocked;
   assign opcode = pkt_in_data_i[PACKET_BITS-1-:OPCODE_BITS];
   assign command_opcode = state_q == STATE_COLLECT ? OP_TAP_WRITE : opcode;
   assign known = opcode <= OP_STATUS;
@@ -126,7 +138,7 @@
         else if (wait_q == 2'd0) state_d = STATE_HEADER;
       end
       STATE_RESPOND: begin
-        if (pkt_out_ready_i && out_last_q) state_d = STATE_HEADER;
+        if (out_ready && out_last_q) state_d = STATE_HEADER;
       end
       default: state_d = STATE_DISCARD;
     endcase
@@ -143,12 +155,7 @@
     end
   end
 
-  // Hold the handshakes low until the port's own reset has acted
-  // After a reset of all three domains the first clk_qtr edge only loads qtr_reset, so ready and valid
-  // would show their power-up values for one clk_qtr cycle if only the asynchronous form held them.
-  logic handshake_blocked;
-
-  assign handshake_blocked = qtr_reset_async || qtr_reset_fast || qtr_reset;
+  // Force the ready pin low in reset
   assign pkt_in_ready_o = ready_q && !handshake_blocked;
 
   // Keep the header and assemble the tap store word
@@ -240,11 +247,12 @@
   // Control and status
   logic squelch_q;
   logic framing_error_q;
+  logic [MALFORMED_COUNT_BITS-1:0] malformed_count_q;
   logic status_command;
   logic [PACKET_BITS-1:0] status_word;
 
   assign status_command = command && command_opcode == OP_STATUS;
-  assign status_word = {squelch_q, capture_armed_i, capture_wrapped_i, framing_error_q, 6'd0, active_set_i,
+  assign status_word = {squelch_q, capture_armed_i, capture_wrapped_i, framing_error_q, malformed_count_q, active_set_i,
                         2'd0, loaded_set_i, capture_pointer_i};
 
   always_ff @(posedge clk_packet) begin
@@ -258,6 +266,14 @@
     else if (status_command) framing_error_q <= 1'b0;
   end
 
+  // Count malformed packets, saturating
+  always_ff @(posedge clk_packet) begin
+    if (qtr_reset) malformed_count_q <= '0;
+    else if (framing_error) begin
+      if (malformed_count_q != '1) malformed_count_q <= malformed_count_q + 1'b1;
+    end else if (status_command) malformed_count_q <= '0;
+  end
+
   assign squelch_o = squelch_q;
 
   // Index the tap and capture words as flat vectors
@@ -314,7 +330,7 @@
       out_last_q <= 1'b0;
       out_data_q <= response_header;
       response_index_q <= '0;
-    end else if (out_valid_q && pkt_out_ready_i) begin
+    end else if (out_valid_q && out_ready) begin
       if (out_last_q) begin
         out_valid_q <= 1'b0;
       end else begin
