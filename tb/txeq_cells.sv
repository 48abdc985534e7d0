// Kit cells of the RTL for the lane probe build

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

// The enable latch is open while CLK is low, as in the kit's ICG
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_q;

  always_latch if (!CLK) enable_q = ENA || SE;

  assign GCLK = CLK && enable_q;

endmodule
