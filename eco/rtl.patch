--- a/rtl/txeq_packet_port.sv
+++ b/rtl/txeq_packet_port.sv
@@ -46,6 +46,7 @@
   } state_t;
 
   localparam int INDEX_BITS = $clog2(TAP_WRITE_WORDS);
+  localparam int MALFORMED_COUNT_BITS = 6;
 
   state_t state_q;
   state_t state_d;
@@ -240,11 +241,12 @@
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
@@ -258,6 +260,14 @@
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
