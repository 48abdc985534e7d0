// Quarter-rate reset registers at the packet port's handshake block
//
// The constraints of the ECO's layout bound the paths from the quarter-rate reset's two clk_fast registers,
// the synchronizer's last stage and qtr_stage_q[1], into the packet port's registers by one clk_qtr period.
// A change that either register launches on a clk_fast edge between two clk_qtr edges may then reach the
// port only after the first of those edges. This check proves that it never matters there: on every clk_qtr
// edge, the block's output is the same for each mix of the old and the new values of the two registers, so
// another form of the reset holds the block whenever either of them has changed since the edge before.
//
// Formal model: each step is half a clk_fast period, and clk_fast toggles on every step. The clock generator
// and the reset control are the design's own, in function mode, so clk_qtr follows the divide counter, its
// re-phase on a free sync_i and its hold while all three resets are asserted. The reset pins change on any
// step, held as long as the specification asks. They are not held to its limit on a release beside another
// reset's assertion, so the model also admits that input, and the clock generator's own assertions, which
// need the limit, are left out. The gate is the ECO's own, with valid and ready high, so the check reads the
// block itself, whose inputs are the inverted outputs of the three reset registers.

module txeq_handshake_block_check (
  input logic clk_fast,
  input logic sync_i,
  input logic squelch,
  input logic lane_work,
  input logic capture_work,
  input logic rst_fast_n,
  input logic rst_half_n,
  input logic rst_qtr_n
);

  // Clocks
  logic first = 1'b1;
  logic clk_fast_p;
  logic clk_control;
  logic clk_control_half;
  logic clk_packet;
  logic clk_packet_p;

  always @($global_clock) begin
    first <= 1'b0;
    clk_fast_p <= clk_fast;
    clk_packet_p <= clk_packet;
  end

  always @(*) begin
    if (!first) assume (clk_fast != clk_fast_p);
  end

  // Resets held as long as the specification asks
  // Each assertion lasts at least 8 edges of its own domain's clock, and at least 8, 16 and 32 clk_fast edges.
  // clk_qtr stops while all three resets are asserted and may stop while sync_i re-phases the counter, so
  // rst_qtr_n is held for 8 clk_qtr edges unless all three pins have been low together, as at power-up.
  logic [2:0] pins;
  logic [2:0] pins_p;

  assign pins = {rst_qtr_n, rst_half_n, rst_fast_n};

  always @($global_clock) begin
    pins_p <= pins;
  end

  for (genvar pin = 0; pin < 3; pin++) begin : g_hold
    localparam logic [5:0] HOLD_EDGES = 6'd8 << pin;
    logic [5:0] low_edges = 6'd0;

    always @($global_clock) begin
      if (pins[pin]) low_edges <= 6'd0;
      else if (clk_fast && !clk_fast_p && low_edges != 6'd63) low_edges <= low_edges + 6'd1;
    end

    always @(*) begin
      if (first) assume (!pins[pin]);
      else if (pins[pin] && !pins_p[pin]) assume (low_edges >= HOLD_EDGES);
    end
  end

  logic [3:0] low_qtr_edges = 4'd0;
  logic all_low_seen = 1'b1;

  always @($global_clock) begin
    if (rst_qtr_n) begin
      low_qtr_edges <= 4'd0;
      all_low_seen <= 1'b0;
    end else begin
      if (clk_packet && !clk_packet_p && low_qtr_edges != 4'd15) low_qtr_edges <= low_qtr_edges + 4'd1;
      if (pins == 3'b000) all_low_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (!first && rst_qtr_n && !pins_p[2]) assume (low_qtr_edges >= 4'd8 || all_low_seen);
  end

  // The design's clock generator and reset control, wired as at the top
  logic fast_reset_async;
  logic qtr_reset_async;
  logic all_reset_async;
  logic fast_reset;
  logic half_reset_fast;
  logic qtr_reset_fast;
  logic half_reset;
  logic qtr_reset;
  logic lane_reset_n;

  txeq_reset_control u_reset_control (
    .clk_control      (clk_control),
    .clk_control_half (clk_control_half),
    .clk_packet       (clk_packet),
    .rst_fast_n       (rst_fast_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .fast_reset_async (fast_reset_async),
    .qtr_reset_async  (qtr_reset_async),
    .all_reset_async  (all_reset_async),
    .fast_reset       (fast_reset),
    .half_reset_fast  (half_reset_fast),
    .qtr_reset_fast   (qtr_reset_fast),
    .half_reset       (half_reset),
    .qtr_reset        (qtr_reset),
    .lane_reset_n     (lane_reset_n)
  );

  txeq_clock_gen u_clock_gen (
    .clk_fast            (clk_fast),
    .scan_clk            (1'b0),
    .test_mode           (1'b0),
    .sync_i              (sync_i),
    .sync_phase_o        (),
    .fast_reset_async    (fast_reset_async),
    .all_reset_async     (all_reset_async),
    .fast_reset          (fast_reset),
    .half_reset_fast     (half_reset_fast),
    .qtr_reset_fast      (qtr_reset_fast),
    .qtr_reset           (qtr_reset),
    .squelch             (squelch),
    .lane_work           (lane_work),
    .capture_work        (capture_work),
    .squelch_fast        (),
    .first_after_half    (),
    .second_after_half   (),
    .first_after_quarter (),
    .clk_control         (clk_control),
    .clk_control_half    (clk_control_half),
    .clk_packet          (clk_packet),
    .clk_tap             (),
    .clk_lane            (),
    .clk_gear            (),
    .clk_output          (),
    .clk_input           (),
    .clk_capture         ()
  );

  // Values before each step, and before each of the last four clk_fast edges
  // A register's value before a clk_fast edge is the one that it launched on the edge before, so
  // async_h[3] and fast_h[3] were launched four clk_fast edges before the current one.
  logic async_p;
  logic fast_p;
  logic qtr_p;
  logic fast_edge;
  logic [3:0] async_h;
  logic [3:0] fast_h;
  logic [2:0] edges = 3'd0;

  assign fast_edge = clk_fast && !clk_fast_p;

  always @($global_clock) begin
    async_p <= qtr_reset_async;
    fast_p <= qtr_reset_fast;
    qtr_p <= qtr_reset;
  end

  always @(*) begin
    async_h[0] = async_p;
    fast_h[0] = fast_p;
  end

  always @($global_clock) begin
    if (fast_edge) begin
      async_h[3:1] <= async_h[2:0];
      fast_h[3:1] <= fast_h[2:0];
      if (edges != 3'd4) edges <= edges + 3'd1;
    end
  end

  // Changes that may still be on their way on a clk_qtr edge
  // A change launched on one of the three clk_fast edges before a clk_qtr edge may arrive after it. The
  // synchronizer's stage enters reset from the pin, whose paths have a bound of their own, so only its
  // release counts here.
  logic qtr_edge;
  logic async_late;
  logic fast_late;

  assign qtr_edge = clk_packet && !clk_packet_p;
  assign async_late = |async_h[3:1] && !async_h[0];
  assign fast_late = fast_h != 4'b0000 && fast_h != 4'b1111;

  // The block's output for each mix of the two registers' values, one copy of the gate each
  // Index bit 1 takes the synchronizer's stage before its release (1), bit 0 qtr_stage_q[1]'s other value.
  logic [3:0] async_in;
  logic [3:0] fast_in;
  logic [3:0] taken;

  for (genvar mix = 0; mix < 4; mix++) begin : g_mix
    assign async_in[mix] = mix[1] && async_late ? 1'b1 : async_p;
    assign fast_in[mix] = mix[0] && fast_late ? !fast_p : fast_p;

    txeq_eco_handshake_gate u_gate (
      .valid           (1'b1),
      .out_ready       (1'b1),
      .reset_async     (async_in[mix]),
      .reset_fast      (fast_in[mix]),
      .reset_n         (!qtr_p),
      .valid_taken     (taken[mix]),
      .out_ready_taken ()
    );
  end

  // On every clk_qtr edge every mix gives the block's output
  always @(*) begin
    if (edges == 3'd4 && qtr_edge) begin
      block_holds: assert (taken == {4{taken[0]}});
    end
  end

  // Reach the edges at which each register's change may be late, and a handshake after a release
  logic released = 1'b0;

  always @($global_clock) begin
    if (qtr_edge && async_late) released <= 1'b1;
  end

  always @(*) begin
    if (edges == 3'd4 && qtr_edge) begin
      stage_enters_late: cover (fast_late && fast_p);
      stage_leaves_late: cover (fast_late && !fast_p);
      sync_leaves_late: cover (async_late);
      taken_after_release: cover (released && taken[0]);
    end
  end

endmodule
