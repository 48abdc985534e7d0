// Packet port handshake block without the clk_qtr reset register

// A block that reads only the synchronizer's last stage and qtr_stage_q[1] is free again on the clk_qtr edge
// after qtr_stage_q[1] leaves reset, which may come before that change has arrived. The handshake block check
// must fail on it.
module txeq_eco_handshake_gate (
  input  logic valid,
  input  logic out_ready,
  input  logic reset_async,
  input  logic reset_fast,
  input  logic reset_n,
  output logic valid_taken,
  output logic out_ready_taken
);

  logic blocked;

  assign blocked = reset_async || reset_fast;

  assign valid_taken = valid && !blocked;
  assign out_ready_taken = out_ready && !blocked;

endmodule
