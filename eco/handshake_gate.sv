// Packet port handshake block under the quarter-rate reset

module txeq_eco_handshake_gate (
  input  logic valid,
  input  logic out_ready,
  input  logic reset_async,
  input  logic reset_fast,
  input  logic reset_n,
  output logic valid_taken,
  output logic out_ready_taken
);

  // The routed reset registers give their inverted outputs, so the clk_qtr register comes in low-true.
  logic blocked;

  assign blocked = reset_async || reset_fast || !reset_n;

  // Pass a handshake only while the pins can show it
  assign valid_taken = valid && !blocked;
  assign out_ready_taken = out_ready && !blocked;

endmodule
