// Findlay-TXEQ top-level testbench

`timescale 1ns / 1ps

module txeq_tb;

  import txeq_pkg::*;

  localparam int HISTORY = 64;
  localparam int VECTOR_WORDS = 320;
  localparam int VECTOR_SET = 37;

  // Data path latencies in clk_fast edges
  localparam int OUTPUT_LATENCY = 6;
  localparam int LANE_TO_OUTPUT = LANE_LATENCY + 1;

  // The counter is held at 2 until the synchronizers release, two edges after the pins, and then needs
  // two more edges to make its first step from 3 to 0.
  localparam int FIRST_DIVIDED_EDGE = 4;
  localparam int REPHASE_CYCLES = 8;

  // Scan clock, 200 MHz
  localparam real SCAN_PERIOD_NS = 5.0;

  // Packet port, in clk_fast edges from the edge that takes the command
  localparam int STATUS_HEADER_EDGE = 4;
  localparam int READ_HEADER_EDGE = 8;
  localparam int LOAD_DONE_EDGE = 12;
  localparam int BUSY_FIRST_EDGE = 4;
  localparam int BUSY_LAST_EDGE = 8;
  localparam int SWITCH_LANE_EDGE = 3;
  localparam int CAPTURE_APPLY_EDGE = 2;

  // A freeze keeps the word taken on the clk_half edge before the one that applies it, because that
  // word is written on the applying edge while the buffer is still armed.
  localparam int FREEZE_LAST_WORD = 2;

  // Squelch drain, from the squelch bit to the last edge that the data path gates pass
  localparam int DRAIN_LAST_EDGE = DRAIN_CYCLES + 2;

  // Windows where only the reset path bounds the edge, in clk_fast edges after the pin moves
  localparam int FAST_RESET_WINDOW = 16;
  localparam int HALF_RESET_WINDOW = 12;
  localparam int REPHASE_WINDOW = 12;

  // The quarter-rate reset's second form raises the squelch copy on the third edge after the pin falls
  localparam int QTR_SQUELCH_EDGE = 2;

  localparam int OP_NOP = 0;
  localparam int OP_TAP_WRITE = 1;
  localparam int OP_TAP_LOAD = 2;
  localparam int OP_TAP_SWITCH = 3;
  localparam int OP_TAP_READ = 4;
  localparam int OP_CAPTURE_ARM = 5;
  localparam int OP_CAPTURE_FREEZE = 6;
  localparam int OP_CAPTURE_READ = 7;
  localparam int OP_CONTROL = 8;
  localparam int OP_STATUS = 9;

  localparam int TAG_NONE = -1;
  localparam int TAG_MARKER = -2;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef enum bit [1:0] {NO, YES, MAYBE} answer_t;

  typedef enum int {SAMPLES_OFF, SAMPLES_RANDOM, SAMPLES_COUNT, SAMPLES_VECTORS, SAMPLES_MARKER} sample_mode_t;

  typedef enum int {READY_IDLE, READY_AT, READY_WITHIN, READY_AFTER_RESPONSE, READY_AFTER_RESET} ready_rule_t;

  typedef logic [LANES-1:0][TAP_SET_BITS-1:0] lane_sets_t;
  typedef logic [LANES-1:0][DAC_BITS-1:0] dac_set_t;

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        ends_command;
    logic        malformed;
    logic [3:0]  gap;
  } source_word_t;

  typedef struct packed {
    logic [31:0]              header;
    logic [TAP_WORD_BITS-1:0] data;
  } command_t;

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] mask;
    logic        last;
  } response_t;

  typedef struct packed {
    longint     maybe_from;
    longint     sure_from;
    lane_sets_t taps;
  } set_change_t;

  // Ports of the design
  logic                       clk_fast = 1'b0;
  logic                       scan_clk = 1'b0;
  logic                       test_mode = 1'b0;
  logic                       scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]     scan_in = '0;
  logic [SCAN_CHAINS-1:0]     scan_out;
  logic                       rst_fast_n = 1'b1;
  logic                       rst_half_n = 1'b1;
  logic                       rst_qtr_n = 1'b1;
  logic                       sync_i = 1'b0;
  logic [1:0]                 sync_phase_o;
  logic [31:0]                pkt_in_data_i = '0;
  logic                       pkt_in_last_i = 1'b0;
  logic                       pkt_in_valid_i = 1'b0;
  logic                       pkt_in_ready_o;
  logic [31:0]                pkt_out_data_o;
  logic                       pkt_out_last_o;
  logic                       pkt_out_valid_o;
  logic                       pkt_out_ready_i = 1'b1;
  logic [WORD_BITS-1:0]       smp_i [TRIBUTARIES];
  logic                       smp_valid_i = 1'b0;
  logic [DAC_BITS-1:0]        dac_o [LANES];

  txeq dut (
    .clk_fast        (clk_fast),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rst_fast_n      (rst_fast_n),
    .rst_half_n      (rst_half_n),
    .rst_qtr_n       (rst_qtr_n),
    .sync_i          (sync_i),
    .sync_phase_o    (sync_phase_o),
    .pkt_in_data_i   (pkt_in_data_i),
    .pkt_in_last_i   (pkt_in_last_i),
    .pkt_in_valid_i  (pkt_in_valid_i),
    .pkt_in_ready_o  (pkt_in_ready_o),
    .pkt_out_data_o  (pkt_out_data_o),
    .pkt_out_last_o  (pkt_out_last_o),
    .pkt_out_valid_o (pkt_out_valid_o),
    .pkt_out_ready_i (pkt_out_ready_i),
    .smp_xi_i        (smp_i[0]),
    .smp_xq_i        (smp_i[1]),
    .smp_yi_i        (smp_i[2]),
    .smp_yq_i        (smp_i[3]),
    .smp_valid_i     (smp_valid_i),
    .dac_xi0_o       (dac_o[0]),
    .dac_xi1_o       (dac_o[1]),
    .dac_xq0_o       (dac_o[2]),
    .dac_xq1_o       (dac_o[3]),
    .dac_yi0_o       (dac_o[4]),
    .dac_yi1_o       (dac_o[5]),
    .dac_yq0_o       (dac_o[6]),
    .dac_yq1_o       (dac_o[7])
  );

  // Lane ports
  // Only the probe build reaches into the lane instances, because the design's own bench must keep to
  // the top's ports. The top masks a lane's dac_o during its reset, and the lane clocks are internal.
`ifdef TXEQ_LANE_PROBES
  localparam bit LANE_PROBES = 1'b1;
`else
  localparam bit LANE_PROBES = 1'b0;
`endif

  logic [LANES-1:0]               lane_clock;
  logic [LANES-1:0]               lane_reset_n;
  logic [LANES-1:0]               lane_window_valid;
  logic [LANES-1:0]               lane_load;
  logic [LANES-1:0]               lane_switch;
  logic [LANES-1:0][DAC_BITS-1:0] lane_dac;
  logic [LANES-1:0]               lane_dac_valid;

`ifdef TXEQ_LANE_PROBES
`define TXEQ_LANE_PORTS(index, name) \
  assign lane_clock[index] = dut.name.clk_fast; \
  assign lane_reset_n[index] = dut.name.rst_n; \
  assign lane_window_valid[index] = dut.name.win_valid_i; \
  assign lane_load[index] = dut.name.tap_load_i; \
  assign lane_switch[index] = dut.name.tap_switch_i; \
  assign lane_dac[index] = dut.name.dac_o; \
  assign lane_dac_valid[index] = dut.name.dac_valid_o;

  `TXEQ_LANE_PORTS(0, u_lane_xi0)
  `TXEQ_LANE_PORTS(1, u_lane_xi1)
  `TXEQ_LANE_PORTS(2, u_lane_xq0)
  `TXEQ_LANE_PORTS(3, u_lane_xq1)
  `TXEQ_LANE_PORTS(4, u_lane_yi0)
  `TXEQ_LANE_PORTS(5, u_lane_yi1)
  `TXEQ_LANE_PORTS(6, u_lane_yq0)
  `TXEQ_LANE_PORTS(7, u_lane_yq1)
`else
  assign lane_clock = '0;
  assign lane_reset_n = '0;
  assign lane_window_valid = '0;
  assign lane_load = '0;
  assign lane_switch = '0;
  assign lane_dac = '0;
  assign lane_dac_valid = '0;
`endif

  // Clocks and power-up reset
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk_fast = ~clk_fast;
    join_none

    // Assert the power-up resets before the first edge, not at time zero. A pin that starts low gives the
    // synchronizers no falling edge, and from a start state with the control branch closed no clock would clear them.
    #(period_ns / 4.0);
    rst_fast_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
  end

  // Bench state
  string        test_name = "";
  bit           failed = 1'b0;
  longint       checks = 0;
  longint       cycle = 0;
  longint       cycle_limit = 20000;
  event         tick;

  // Root mux on scan_clk
  bit           on_scan_clock = 1'b0;
  realtime      scan_rise_ns = 0.0;
  longint       scan_checks = 0;

  // Each lane's reset and valid registers, stepped on the lane's own clock edges
  typedef struct {
    bit         known;
    bit         reset_q;
    bit         cleared;
    bit         in_reset;
    longint     last_edge;
    logic [3:0] valid_q;
    bit         switch_q;
    bit         loaded;
    bit         zero_taps;
    bit         reset_n;
    bit         window_valid;
    bit         load;
    bit         switch_in;
    int         edges_seen;
  } lane_model_t;

  lane_model_t  lane_model [LANES];
  int           lane_edges [LANES];
  longint       lanes_still_from = NEVER;
  longint       lane_checks = 0;
  longint       lane_resets = 0;

  // Divided clock phase
  bit           phase_known = 1'b0;
  longint       phase_ref = 0;
  longint       phase_base = 0;
  longint       settled_from = 0;
  longint       counter_held_from = 4;
  longint       counter_held_until = NEVER;
  bit           sync_ignored = 1'b1;
  longint       sync_edges [$];
  longint       rephase_from = -1;
  longint       rephase_until = -1;
  int           rephase_counter = 0;
  int           rephase_holds = 0;
  bit           rephase_restarted = 1'b0;
  bit           rephase_pairs [4][4];
  logic [1:0]   phase_seen [HISTORY];

  // Block state at every edge, as far as the bench can tell
  answer_t      squelch_bit [HISTORY];
  answer_t      copy_high [HISTORY];
  answer_t      drain_counting [HISTORY];
  answer_t      gate_open [HISTORY];
  answer_t      fast_in_reset [HISTORY];
  answer_t      half_in_reset [HISTORY];
  bit           rephasing [HISTORY];

  // Sample source and scoreboard
  sample_mode_t         sample_mode = SAMPLES_OFF;
  int                   burst_left = 0;
  int                   vector_next = 0;
  logic [WORD_BITS-1:0] marker_word [TRIBUTARIES];
  int                   drive_tag_now = TAG_NONE;
  bit                   drive_valid [HISTORY];
  logic [WORD_BITS-1:0] drive_word [HISTORY][TRIBUTARIES];
  int                   drive_tag [HISTORY];
  answer_t              take_state [HISTORY];
  longint               resume_take = -1;
  longint               presquelch_shown = 0;
  longint               presquelch_hidden = 0;
  longint               output_check_from = 20;
  longint               output_checks = 0;
  longint               strict_cycles = 0;
  longint               relaxed_cycles = 0;
  longint               vector_checks = 0;
  dac_set_t             got;
  dac_set_t             candidates [$];
  lane_sets_t           candidate_sets [$];

  // Throughput, latency and window independence
  bit                   measuring = 1'b0;
  longint               measured_cycles = 0;
  longint               valid_output_cycles = 0;
  longint               independence_cycles = 0;
  longint               independence_differs = 0;
  longint               marker_edge = -1;
  int                   latency [LANES];
  bit                   latency_found [LANES];

  // Block state as the bench knows it
  bit                         squelch_model = 1'b1;
  longint                     squelch_unknown_until = -1;
  longint                     squelch_set_edge = -1;
  longint                     squelch_clear_edge = -1;
  bit                         fast_reset_model = 1'b1;
  longint                     fast_reset_edge = 0;
  bit                         half_reset_model = 1'b1;
  longint                     half_reset_edge = 0;
  bit                         framing_model = 1'b0;
  int                         load_set_model = 0;
  bit                         load_set_known = 1'b1;
  bit                         load_since_reset = 1'b0;
  int                         switch_set_model = 0;
  bit                         switch_set_known = 1'b1;
  longint                     load_edge = -1;
  longint                     switch_edge = -1;
  logic [TAP_WORD_BITS-1:0]   store [TRIBUTARIES][TAP_SETS];
  bit                         store_known [TRIBUTARIES][TAP_SETS];
  lane_sets_t                 shadow = '0;
  set_change_t                set_changes [$];
  longint                     switches_seen = 0;

  // Capture buffer as the bench knows it
  bit                               capture_armed = 1'b0;
  bit                               capture_wrapped = 1'b0;
  int                               capture_pointer = 0;
  bit                               capture_pointer_known = 1'b1;
  longint                           write_from = NEVER;
  longint                           write_until = -1;
  longint                           pointer_clear_edge = -1;
  logic [CAPTURE_WORD_BITS-1:0]     capture_entry [TRIBUTARIES][CAPTURE_DEPTH];
  bit                               capture_known [CAPTURE_DEPTH];

  // Packet port
  source_word_t   source_queue [$];
  command_t       command_queue [$];
  response_t      expected_responses [$];
  logic [31:0]    received_log [$];
  int             hold_left = 0;
  ready_rule_t    ready_rule = READY_AFTER_RESET;
  longint         ready_from = 0;
  longint         ready_until = 0;
  longint         response_edge = -1;
  bit             ready_previous = 1'b0;
  bit             out_valid_previous = 1'b0;
  logic [31:0]    out_data_previous = '0;
  bit             out_last_previous = 1'b0;
  bit             sink_stalls = 1'b0;
  bit             sink_hold = 1'b0;
  int             stall_left = 0;
  bit             qtr_reset_event = 1'b0;
  longint         packets_taken = 0;
  longint         responses_taken = 0;

  // Vectors from the reference model
  logic [TAP_WORD_BITS-1:0]               vector_taps [TRIBUTARIES + 1];
  logic [TRIBUTARIES*WORD_BITS-1:0]       vector_in [VECTOR_WORDS + 1];
  logic [2*LANES*DAC_BITS-1:0]            vector_out [VECTOR_WORDS + 1];

  // Failure and checks

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string reason);
    checks++;
    if (!condition) fail(reason);
  endfunction

  // Three-valued answers

  function automatic answer_t answer_of(input bit value);
    return value ? YES : NO;
  endfunction

  function automatic answer_t answer_or(input answer_t first, input answer_t second);
    if (first == YES || second == YES) return YES;
    if (first == NO && second == NO) return NO;
    return MAYBE;
  endfunction

  function automatic answer_t answer_and(input answer_t first, input answer_t second);
    if (first == NO || second == NO) return NO;
    if (first == YES && second == YES) return YES;
    return MAYBE;
  endfunction

  function automatic answer_t answer_not(input answer_t value);
    return value == YES ? NO : value == NO ? YES : MAYBE;
  endfunction

  function automatic int slot(input longint edge_index);
    return int'((edge_index + 64'(HISTORY) * 1024) % HISTORY);
  endfunction

  // Lane arithmetic

  function automatic int sample_at(input logic [WINDOW_BITS-1:0] window, input int time_index);
    return int'($signed(window[SAMPLE_BITS * (time_index + OLD_SAMPLES) +: SAMPLE_BITS]));
  endfunction

  function automatic int tap_at(input logic [TAP_SET_BITS-1:0] taps, input int index);
    return int'($signed(taps[TAP_BITS * index +: TAP_BITS]));
  endfunction

  function automatic logic [DAC_BITS-1:0] lane_output(input logic [WINDOW_BITS-1:0] window,
                                                      input logic [TAP_SET_BITS-1:0] taps);
    /* verilator no_inline_task */
    logic [DAC_BITS-1:0] result;
    int offset;
    offset = int'($signed(taps[OFFSET_LSB +: OFFSET_BITS]));
    for (int j = 0; j < LANE_OUTPUTS; j++) begin
      int acc;
      acc = offset * (1 << OFFSET_SHIFT) + (1 << (ROUND_SHIFT - 1));
      for (int k = 0; k < TAPS_PER_PATH; k++) begin
        acc += tap_at(taps, k) * sample_at(window, 2 * j - 2 * k);
        acc += tap_at(taps, TAPS_PER_PATH + k) * sample_at(window, 2 * j + 1 - 2 * k);
      end
      acc = acc >>> ROUND_SHIFT;
      if (acc > 127) acc = 127;
      if (acc < -128) acc = -128;
      result[SAMPLE_BITS * j +: SAMPLE_BITS] = acc[SAMPLE_BITS-1:0];
    end
    return result;
  endfunction

  function automatic logic [WINDOW_BITS-1:0] window_of(input logic [WORD_BITS-1:0] word, input int index);
    return word[WINDOW_BITS * index +: WINDOW_BITS];
  endfunction

  function automatic logic [TAP_SET_BITS-1:0] lane_set(input logic [TAP_WORD_BITS-1:0] stored, input int lane);
    return stored[TAP_SET_BITS * (lane % 2) +: TAP_SET_BITS];
  endfunction

  // Outputs of all lanes for one window of the word driven at an edge
  function automatic dac_set_t lanes_output(input longint edge_index, input int window, input lane_sets_t taps);
    dac_set_t result;
    for (int lane = 0; lane < LANES; lane++)
      result[lane] = lane_output(window_of(drive_word[slot(edge_index)][lane / 2], window), taps[lane]);
    return result;
  endfunction

  // Replace x[-6] to x[-1] of a window by the last six new samples of the window before it
  function automatic logic [WINDOW_BITS-1:0] with_previous(input logic [WINDOW_BITS-1:0] window,
                                                           input logic [WINDOW_BITS-1:0] preceding);
    logic [WINDOW_BITS-1:0] result;
    result = window;
    result[0 +: OLD_SAMPLES * SAMPLE_BITS] = preceding[WINDOW_BITS - OLD_SAMPLES * SAMPLE_BITS +: OLD_SAMPLES * SAMPLE_BITS];
    return result;
  endfunction

  // Random stimulus, independent of the simulator's seed
  class stimulus;
    logic [63:0] state = 64'h2545_f491_4f6c_dd1d;
    bit          extreme_samples = 1'b0;

    function void seed(input string name, input longint value);
      state ^= 64'(value) * 64'h9e37_79b9_7f4a_7c15;
      foreach (name[index]) state = state * 64'd31 + 64'(name[index]);
      if (state == '0) state = 64'd1;
    endfunction

    function logic [63:0] bits64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [31:0] bits32();
      logic [63:0] value;
      value = bits64();
      return value[31:0];
    endfunction

    function int below(input int limit);
      return int'(bits64() % 64'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    // Draw roughly Gaussian samples, with occasional full-scale ones in extreme mode
    function logic [SAMPLE_BITS-1:0] sample();
      int value;
      if (extreme_samples && below(8) == 0) return below(2) == 1 ? 8'sd127 : -8'sd128;
      value = 0;
      for (int part = 0; part < 4; part++) value += range(-32, 31);
      return value[SAMPLE_BITS-1:0];
    endfunction

    // Draw all 28 samples of a word afresh, so no window's older samples repeat the previous window
    function logic [WORD_BITS-1:0] word();
      logic [WORD_BITS-1:0] result;
      for (int index = 0; index < 2 * WINDOW_SAMPLES; index++) result[SAMPLE_BITS * index +: SAMPLE_BITS] = sample();
      return result;
    endfunction

    // Keep every tap non-zero, so that each of x[-6] to x[-1] reaches the output. Extreme sets span the
    // whole tap range, because small taps never give a Booth digit of 2 in the upper digits.
    function logic [TAP_SET_BITS-1:0] tap_set(input bit extreme);
      logic [TAP_SET_BITS-1:0] taps;
      int value;
      taps = {bits64(), bits64()};
      for (int index = 0; index < 2 * TAPS_PER_PATH; index++) begin
        value = index == 0 ? range(128, 320) : range(-64, 63);
        if (extreme) value = below(4) == 0 ? (below(2) == 1 ? 511 : -512) : range(-512, 511);
        if (value == 0) value = 17;
        taps[TAP_BITS * index +: TAP_BITS] = value[TAP_BITS-1:0];
      end
      value = extreme && below(3) == 0 ? (below(2) == 1 ? 2047 : -2048) : range(-64, 63);
      taps[OFFSET_LSB +: OFFSET_BITS] = value[OFFSET_BITS-1:0];
      return taps;
    endfunction

    function logic [TAP_WORD_BITS-1:0] store_word(input bit extreme);
      return {tap_set(extreme), tap_set(extreme)};
    endfunction
  endclass

  stimulus draw = new();

  // Phase of the divided clocks

  function automatic bit is_qtr_edge(input longint edge_index);
    return phase_known && ((edge_index - phase_ref) % 4 == 0);
  endfunction

  function automatic bit is_half_edge(input longint edge_index);
    return phase_known && ((edge_index - phase_ref) % 2 == 0);
  endfunction

  function automatic bit settled();
    return phase_known && cycle >= settled_from;
  endfunction

  function automatic void start_rephase(input logic [1:0] seen);
    if (rephase_from >= 0 && cycle <= rephase_from + REPHASE_CYCLES) rephase_restarted = 1'b1;
    else begin
      rephase_restarted = 1'b0;
      rephase_pairs[int'(seen)][int'((cycle - phase_base) % 4)] = 1'b1;
    end
    rephase_from = cycle;
    rephase_counter = int'(seen);
    rephase_holds = 0;
    phase_ref = cycle;
    settled_from = cycle + REPHASE_CYCLES;
    if (seen != 2'd3 || rephase_restarted) rephase_until = cycle + REPHASE_WINDOW;
  endfunction

  function automatic void observe_phase();
    logic [1:0] seen;
    logic [1:0] phase_before;
    seen = sync_phase_o;
    phase_before = phase_seen[slot(cycle - 1)];
    phase_seen[slot(cycle)] = seen;

    // Check the counter holds at 2 until the first divided edge after power-up
    if (cycle >= counter_held_from && cycle <= counter_held_until)
      check(seen == 2'd2, $sformatf("sync_phase_o is %0d while the divide counter must hold at 2", seen));

    // Check the settled phase, one register behind the counter
    if (settled())
      check(seen == 2'((cycle - phase_ref + 3) % 4),
            $sformatf("sync_phase_o is %0d, expected %0d from the divided edge at %0d", seen,
                      (cycle - phase_ref + 3) % 4, phase_ref));

    // Check a re-phase only holds the counter
    if (rephase_from >= 0 && cycle > rephase_from && cycle <= rephase_from + REPHASE_CYCLES) begin
      if (seen == phase_before) rephase_holds++;
      else check(seen == phase_before + 2'd1, $sformatf("sync_phase_o stepped from %0d to %0d during a re-phase", phase_before, seen));
      if (cycle == rephase_from + REPHASE_CYCLES && !rephase_restarted)
        check(rephase_holds == (rephase_counter + 1) % 4,
              $sformatf("re-phase from counter %0d held %0d cycles, expected %0d", rephase_counter, rephase_holds,
                        (rephase_counter + 1) % 4));
    end

    // Start a re-phase at a sync edge
    if (sync_edges.size() > 0 && cycle == sync_edges[0]) begin
      void'(sync_edges.pop_front());
      if (!sync_ignored) start_rephase(seen);
    end
  endfunction

  // State of the block at this edge

  function automatic answer_t reset_answer(input bit asserted, input longint edge_index, input int window);
    if (cycle < edge_index + window) return MAYBE;
    return answer_of(asserted);
  endfunction

  function automatic void record_edge();
    int position;
    bit any_no;
    bit all_yes;
    position = slot(cycle);
    squelch_bit[position] = cycle <= squelch_unknown_until ? MAYBE : answer_of(squelch_model);
    copy_high[position] = squelch_bit[slot(cycle - 1)];
    fast_in_reset[position] = reset_answer(fast_reset_model, fast_reset_edge, FAST_RESET_WINDOW);
    half_in_reset[position] = reset_answer(half_reset_model, half_reset_edge, HALF_RESET_WINDOW);
    rephasing[position] = cycle <= rephase_until;

    // Restart the drain while the fast domain is in reset
    drain_counting[position] = answer_and(copy_high[position], answer_not(fast_in_reset[position]));

    // Close the data path gates once the copy has been high for the whole drain
    any_no = 1'b0;
    all_yes = 1'b1;
    for (longint edge_index = cycle - DRAIN_LAST_EDGE; edge_index <= cycle - 2; edge_index++) begin
      if (drain_counting[slot(edge_index)] == NO) any_no = 1'b1;
      if (drain_counting[slot(edge_index)] != YES) all_yes = 1'b0;
    end
    gate_open[position] = any_no ? YES : all_yes ? NO : MAYBE;

    // Clear the capture pointer on the clk_half edge that applies an arm
    if (cycle == pointer_clear_edge) begin
      capture_pointer = 0;
      capture_wrapped = 1'b0;
      capture_pointer_known = 1'b1;
    end
  endfunction

  // Capture model

  function automatic answer_t capture_writes(input longint edge_index);
    return answer_of(edge_index >= write_from && edge_index <= write_until);
  endfunction

  function automatic void forget_entries(input int count);
    for (int offset = 0; offset < count; offset++) capture_known[(capture_pointer + offset) % CAPTURE_DEPTH] = 1'b0;
  endfunction

  function automatic void capture_take(input longint edge_index, input answer_t state);
    logic [WORD_BITS-1:0] word;
    answer_t writes;
    writes = answer_and(state, capture_writes(edge_index));
    if (writes == NO) return;
    if (writes == MAYBE || !capture_pointer_known) begin
      forget_entries(16);
      capture_pointer_known = 1'b0;
      return;
    end
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) begin
      word = drive_word[slot(edge_index)][tributary];
      capture_entry[tributary][capture_pointer] = {word[WINDOW_BITS + OLD_SAMPLES * SAMPLE_BITS +: NEW_SAMPLES * SAMPLE_BITS],
                                                   word[OLD_SAMPLES * SAMPLE_BITS +: NEW_SAMPLES * SAMPLE_BITS]};
    end
    capture_known[capture_pointer] = 1'b1;
    capture_pointer = (capture_pointer + 1) % CAPTURE_DEPTH;
    if (capture_pointer == 0) capture_wrapped = 1'b1;
  endfunction

  // Decide whether the input stage took the word at the previous edge
  function automatic void decide_take();
    longint edge_index;
    logic [1:0] phase_before;
    logic [1:0] phase_after;
    answer_t state;
    edge_index = cycle - 1;
    phase_before = phase_seen[slot(edge_index)];
    phase_after = phase_seen[slot(cycle)];
    state = NO;
    if (((phase_before == 2'd1 && phase_after == 2'd2) || (phase_before == 2'd3 && phase_after == 2'd0)) &&
        drive_valid[slot(edge_index)]) begin
      if (rephasing[slot(edge_index)]) state = MAYBE;
      else begin
        state = answer_and(answer_not(half_in_reset[slot(edge_index)]), answer_not(squelch_bit[slot(edge_index - 1)]));
        state = answer_and(state, gate_open[slot(edge_index)]);
      end
    end
    take_state[slot(edge_index)] = state;
    if (state != NO) capture_take(edge_index, state);
    if (state == YES && resume_take < 0 && edge_index > squelch_clear_edge) resume_take = edge_index;
    if (state == YES && drive_tag[slot(edge_index)] == TAG_MARKER) marker_edge = edge_index;
  endfunction

  // Tap sets in force at the lane input register

  function automatic void change_sets(input longint maybe_from, input longint sure_from, input lane_sets_t taps);
    set_changes.push_back('{maybe_from, sure_from, taps});
    while (set_changes.size() > 2 && set_changes[1].sure_from < cycle - 4 * HISTORY) void'(set_changes.pop_front());
  endfunction

  // Collect the sets that the window taken into the lanes at this edge may use, newest first
  function automatic void sets_at(input longint lane_edge);
    candidate_sets.delete();
    for (int index = set_changes.size() - 1; index >= 0; index--) begin
      if (set_changes[index].maybe_from > lane_edge) continue;
      candidate_sets.push_back(set_changes[index].taps);
      if (set_changes[index].sure_from <= lane_edge) return;
    end
  endfunction

  function automatic bit active_is(input lane_sets_t taps);
    sets_at(NEVER);
    return candidate_sets.size() == 1 && candidate_sets[0] == taps;
  endfunction

  // Output scoreboard

  function automatic bit all_zero();
    return got == '0;
  endfunction

  function automatic void add_word(input longint edge_index, input int window);
    foreach (candidate_sets[index]) candidates.push_back(lanes_output(edge_index, window, candidate_sets[index]));
  endfunction

  function automatic bit squelched_between(input longint first_edge, input longint last_edge);
    for (longint edge_index = first_edge; edge_index <= last_edge; edge_index++)
      if (squelch_bit[slot(edge_index)] != NO) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string describe_mismatch(input bit zero_allowed);
    string text;
    text = "dac";
    foreach (dac_o[lane]) text = {text, $sformatf(" %08h", got[lane])};
    if (candidates.size() > 0) begin
      text = {text, ", expected"};
      foreach (dac_o[lane]) text = {text, $sformatf(" %08h", candidates[0][lane])};
    end
    if (zero_allowed) text = {text, candidates.size() > 0 ? " or the squelch code" : ", expected the squelch code"};
    for (longint edge_index = cycle - 16; edge_index <= cycle - 2; edge_index++) begin
      if (edge_index < 0 || take_state[slot(edge_index)] == NO) continue;
      sets_at(NEVER);
      for (int window = 0; window < 2; window++)
        if (got[0] != '0 && got[0] == lanes_output(edge_index, window, candidate_sets[0])[0])
          text = {text, $sformatf(", lane 0 matches window %0d of the word taken %0d edges earlier", window, cycle - edge_index)};
    end
    return text;
  endfunction

  function automatic void check_outputs();
    longint source_edge;
    int window;
    answer_t forced;
    bit zero_allowed;
    bit matched;
    bit strict;
    dac_set_t alternative;
    logic [WINDOW_BITS-1:0] preceding;

    foreach (dac_o[lane]) got[lane] = dac_o[lane];
    if (cycle < output_check_from) return;
    output_checks++;

    // Measure each lane's latency from the marker word
    if (marker_edge >= 0) begin
      foreach (dac_o[lane])
        if (!latency_found[lane] && got[lane] != '0) begin
          latency[lane] = int'(cycle - marker_edge);
          latency_found[lane] = 1'b1;
        end
    end

    // Find the word whose window is due now
    source_edge = -1;
    window = 0;
    if (take_state[slot(cycle - OUTPUT_LATENCY)] != NO) source_edge = cycle - OUTPUT_LATENCY;
    else if (take_state[slot(cycle - OUTPUT_LATENCY - 1)] != NO) begin
      source_edge = cycle - OUTPUT_LATENCY - 1;
      window = 1;
    end

    // Collect what the outputs may show
    // The output stage forces the squelch code through a fast reset, so a lane's own dac_o reset value never
    // reaches the ports and is not checked here.
    candidates.delete();
    forced = answer_or(copy_high[slot(cycle - 1)], fast_in_reset[slot(cycle)]);
    zero_allowed = forced != NO;
    if (forced != YES) begin
      sets_at(cycle - LANE_TO_OUTPUT);
      if (rephasing[slot(cycle)] || rephasing[slot(cycle - OUTPUT_LATENCY)] || rephasing[slot(cycle - OUTPUT_LATENCY - 1)]) begin
        zero_allowed = 1'b1;
        for (longint edge_index = cycle - 16; edge_index <= cycle - OUTPUT_LATENCY; edge_index++)
          if (take_state[slot(edge_index)] != NO) for (int index = 0; index < 2; index++) add_word(edge_index, index);
      end else if (source_edge < 0) zero_allowed = 1'b1;
      else begin
        // A word taken just before a short squelch pulse may or may not reach the outputs after it
        add_word(source_edge, window);
        if (take_state[slot(source_edge)] == MAYBE) zero_allowed = 1'b1;
        else if (squelched_between(source_edge, cycle - 2)) begin
          zero_allowed = 1'b1;
          if (candidates[0] != '0) begin
            if (all_zero()) presquelch_hidden++;
            else presquelch_shown++;
          end
        end
      end
    end

    matched = zero_allowed && all_zero();
    foreach (candidates[index]) if (got == candidates[index]) matched = 1'b1;
    strict = candidates.size() + int'(zero_allowed) == 1;
    if (strict) strict_cycles++;
    else relaxed_cycles++;
    check(matched, describe_mismatch(zero_allowed));

    if (strict && candidates.size() == 1) begin
      // Compare against the reference model's vectors
      if (drive_tag[slot(source_edge)] >= 0) begin
        foreach (dac_o[lane])
          check(got[lane] == vector_out[drive_tag[slot(source_edge)]][DAC_BITS * (LANES * window + lane) +: DAC_BITS],
                $sformatf("dac lane %0d is %08h, vector %0d window %0d expects %08h", lane, got[lane],
                          drive_tag[slot(source_edge)], window,
                          vector_out[drive_tag[slot(source_edge)]][DAC_BITS * (LANES * window + lane) +: DAC_BITS]));
        vector_checks++;
      end

      // Count the outputs that a lane using its own previous window would get wrong
      if (measuring) begin
        valid_output_cycles++;
        independence_cycles++;
        for (int lane = 0; lane < LANES; lane++) begin
          preceding = window == 1 ? window_of(drive_word[slot(source_edge)][lane / 2], 0)
                               : window_of(drive_word[slot(source_edge - 2)][lane / 2], 1);
          alternative[lane] = lane_output(with_previous(window_of(drive_word[slot(source_edge)][lane / 2], window), preceding),
                                          candidate_sets[0][lane]);
        end
        if (alternative != got) independence_differs++;
      end
    end
    if (measuring) measured_cycles++;
  endfunction

  // Packet port

  function automatic logic [31:0] status_expected(output logic [31:0] mask);
    logic [31:0] status;
    bit pointer_moving;
    pointer_moving = capture_armed && sample_mode != SAMPLES_OFF && !squelch_model;
    status = {squelch_model, capture_armed, capture_wrapped, framing_model, 6'd0, 6'(switch_set_model), 2'd0,
              6'(load_set_model), 8'(capture_pointer)};
    mask = 32'hf03f_3fff;
    if (!capture_pointer_known || pointer_moving) mask &= ~32'h2000_00ff;
    if (!switch_set_known) mask &= ~32'h003f_0000;
    if (!load_set_known) mask &= ~32'h0000_3f00;
    return status;
  endfunction

  function automatic void expect_response(input logic [31:0] data, input logic [31:0] mask, input bit last);
    expected_responses.push_back('{data, mask, last});
  endfunction

  function automatic void busy_until(input ready_rule_t rule, input longint first_edge, input longint last_edge);
    ready_rule = rule;
    ready_from = first_edge;
    ready_until = last_edge;
  endfunction

  // Apply a command on the edge that takes its last word
  function automatic void apply_command(input command_t command, input longint edge_index);
    int opcode;
    int tributary;
    int set;
    int entry;
    logic [31:0] status;
    logic [31:0] mask;
    opcode = int'(command.header[31:28]);
    tributary = int'(command.header[27:26]);
    set = int'(command.header[5:0]);
    entry = int'(command.header[7:0]);
    packets_taken++;
    case (opcode)
      OP_TAP_WRITE: begin
        store[tributary][set] = command.data;
        store_known[tributary][set] = 1'b1;
        busy_until(READY_WITHIN, edge_index + BUSY_FIRST_EDGE, edge_index + BUSY_LAST_EDGE);
      end
      OP_TAP_LOAD: begin
        load_edge = edge_index;
        load_set_model = set;
        load_set_known = !fast_reset_model;
        load_since_reset = 1'b1;
        if (!fast_reset_model)
          for (int lane = 0; lane < LANES; lane++) shadow[lane] = lane_set(store[lane / 2][set], lane);
        busy_until(READY_AT, edge_index + LOAD_DONE_EDGE, edge_index + LOAD_DONE_EDGE);
      end
      OP_TAP_SWITCH: begin
        switch_edge = edge_index;
        switch_set_model = load_set_model;
        switch_set_known = load_set_known && load_since_reset && !fast_reset_model;
        if (!fast_reset_model) begin
          change_sets(edge_index + SWITCH_LANE_EDGE, edge_index + SWITCH_LANE_EDGE, shadow);
          switches_seen++;
        end
        busy_until(READY_WITHIN, edge_index + BUSY_FIRST_EDGE, edge_index + BUSY_LAST_EDGE);
      end
      OP_TAP_READ: begin
        expect_response(command.header, '1, 1'b0);
        for (int k = 0; k < 8; k++)
          expect_response(store[tributary][set][32 * k +: 32], store_known[tributary][set] ? '1 : '0, k == 7);
        busy_until(READY_AFTER_RESPONSE, 0, 0);
        response_edge = edge_index + READ_HEADER_EDGE;
      end
      OP_CAPTURE_ARM: begin
        if (write_until < edge_index) write_from = edge_index + CAPTURE_APPLY_EDGE;
        write_until = NEVER;
        pointer_clear_edge = edge_index + CAPTURE_APPLY_EDGE;
        capture_armed = 1'b1;
        busy_until(READY_WITHIN, edge_index + BUSY_FIRST_EDGE, edge_index + BUSY_LAST_EDGE);
      end
      OP_CAPTURE_FREEZE: begin
        if (write_until > edge_index) write_until = edge_index + CAPTURE_APPLY_EDGE - FREEZE_LAST_WORD;
        capture_armed = 1'b0;
        busy_until(READY_WITHIN, edge_index + BUSY_FIRST_EDGE, edge_index + BUSY_LAST_EDGE);
      end
      OP_CAPTURE_READ: begin
        if (capture_armed) begin
          expect_response(command.header | 32'h0100_0000, '1, 1'b0);
          for (int k = 0; k < 4; k++) expect_response('0, '1, k == 3);
        end else begin
          expect_response(command.header, '1, 1'b0);
          for (int k = 0; k < 4; k++)
            expect_response(capture_entry[tributary][entry][32 * k +: 32], capture_known[entry] ? '1 : '0, k == 3);
        end
        busy_until(READY_AFTER_RESPONSE, 0, 0);
        response_edge = edge_index + READ_HEADER_EDGE;
      end
      OP_CONTROL: begin
        if (command.header[0] && !squelch_model) squelch_set_edge = edge_index;
        if (!command.header[0] && squelch_model) begin
          squelch_clear_edge = edge_index;
          resume_take = -1;
        end
        squelch_model = command.header[0];
      end
      OP_STATUS: begin
        status = status_expected(mask);
        expect_response(command.header, '1, 1'b0);
        expect_response(status, mask, 1'b1);
        framing_model = 1'b0;
        busy_until(READY_AFTER_RESPONSE, 0, 0);
        response_edge = edge_index + STATUS_HEADER_EDGE;
      end
      default: ;
    endcase
  endfunction

  // Check pkt_in_ready_o after a clk_qtr edge
  function automatic void check_ready(input bit took_word, input bit took_command, input int opcode);
    bit ready;
    ready = pkt_in_ready_o;
    if (took_word) begin
      if (took_command && opcode != OP_NOP && opcode != OP_CONTROL)
        check(!ready, $sformatf("pkt_in_ready_o stayed high after the last word of opcode %0d", opcode));
      else check(ready, "pkt_in_ready_o fell after a word that ends no command");
      return;
    end
    case (ready_rule)
      READY_IDLE: check(ready, "pkt_in_ready_o fell with no command taken");
      READY_AT:
        if (cycle < ready_from) check(!ready, $sformatf("pkt_in_ready_o rose %0d edges early", ready_from - cycle));
        else begin
          check(ready, "pkt_in_ready_o did not rise on edge Q2 of a TAP_LOAD");
          ready_rule = READY_IDLE;
        end
      READY_WITHIN:
        if (ready) begin
          check(cycle >= ready_from, "pkt_in_ready_o rose on the edge after the command");
          ready_rule = READY_IDLE;
        end else check(cycle < ready_until, "pkt_in_ready_o stays low after a command without response");
      READY_AFTER_RESPONSE:
        if (expected_responses.size() > 0) check(!ready, "pkt_in_ready_o high while a response is outstanding");
        else begin
          check(ready, "pkt_in_ready_o did not rise on the edge that took the last response word");
          ready_rule = READY_IDLE;
        end
      default: ;
    endcase
  endfunction

  function automatic void run_packet_port();
    source_word_t word;
    response_t expected;
    command_t command;
    bit took_word;
    bit took_command;
    bit transfer_out;
    int opcode;

    // Skip while the divided clocks are unknown or re-phasing, because the tests keep the port idle then
    if (!settled()) return;

    if (!is_qtr_edge(cycle)) begin
      if (!qtr_reset_event) begin
        check(pkt_in_ready_o == ready_previous, "pkt_in_ready_o changed between clk_qtr edges");
        check(pkt_out_valid_o == out_valid_previous && pkt_out_data_o == out_data_previous && pkt_out_last_o == out_last_previous,
              "pkt_out_* changed between clk_qtr edges");
      end
      return;
    end

    // Take a source word
    took_word = 1'b0;
    took_command = 1'b0;
    opcode = 0;
    if (pkt_in_valid_i && ready_previous && rst_qtr_n && !qtr_reset_event) begin
      word = source_queue.pop_front();
      took_word = 1'b1;
      if (ready_rule == READY_AFTER_RESET) ready_rule = READY_IDLE;
      if (word.malformed) framing_model = 1'b1;
      if (word.ends_command) begin
        command = command_queue.pop_front();
        opcode = int'(command.header[31:28]);
        took_command = 1'b1;
        apply_command(command, cycle);
      end
      hold_left = source_queue.size() > 0 ? int'(source_queue[0].gap) : 0;
    end else if (hold_left > 0) hold_left--;

    // Take a response word
    transfer_out = out_valid_previous && pkt_out_ready_i && rst_qtr_n && !qtr_reset_event;
    if (transfer_out) begin
      responses_taken++;
      received_log.push_back(out_data_previous);
      if (expected_responses.size() == 0) fail($sformatf("unexpected response word %08h", out_data_previous));
      else begin
        expected = expected_responses.pop_front();
        check((out_data_previous & expected.mask) == (expected.data & expected.mask),
              $sformatf("response word %08h, expected %08h under mask %08h", out_data_previous, expected.data, expected.mask));
        check(out_last_previous == expected.last, $sformatf("response word %08h has last %0b", out_data_previous, out_last_previous));
      end
    end else if (out_valid_previous && rst_qtr_n && !qtr_reset_event) begin
      check(pkt_out_valid_o && pkt_out_data_o == out_data_previous && pkt_out_last_o == out_last_previous,
            "pkt_out_* did not hold while pkt_out_ready_i was low");
    end

    // Check the handshake edges
    if (rst_qtr_n && !qtr_reset_event) begin
      check_ready(took_word, took_command, opcode);
      if (response_edge >= 0) begin
        if (cycle < response_edge) check(!pkt_out_valid_o, "response header presented early");
        else begin
          check(pkt_out_valid_o, "response header not presented on its edge");
          response_edge = -1;
        end
      end else if (expected_responses.size() == 0) check(!pkt_out_valid_o, "pkt_out_valid_o high with no response due");
    end

    // Offer the next source word
    if (rst_qtr_n && source_queue.size() > 0 && hold_left == 0) begin
      pkt_in_valid_i = 1'b1;
      pkt_in_data_i = source_queue[0].data;
      pkt_in_last_i = source_queue[0].last;
    end else begin
      pkt_in_valid_i = 1'b0;
      pkt_in_data_i = draw.bits32();
      pkt_in_last_i = draw.below(2) == 1;
    end

    // Drive the sink
    if (sink_hold) pkt_out_ready_i = 1'b0;
    else if (sink_stalls) begin
      if (stall_left == 0) begin
        pkt_out_ready_i = ~pkt_out_ready_i;
        stall_left = draw.range(1, 6);
      end
      stall_left--;
    end else pkt_out_ready_i = 1'b1;
  endfunction

  // Sample source

  function automatic void drive_samples();
    if (is_half_edge(cycle)) begin
      drive_tag_now = TAG_NONE;
      smp_valid_i = 1'b0;
      for (int tributary = 0; tributary < TRIBUTARIES; tributary++) smp_i[tributary] = draw.word();
      case (sample_mode)
        SAMPLES_RANDOM: smp_valid_i = 1'b1;
        SAMPLES_COUNT: begin
          smp_valid_i = burst_left > 0;
          if (burst_left > 0) burst_left--;
        end
        SAMPLES_VECTORS: begin
          if (vector_next < VECTOR_WORDS) begin
            smp_valid_i = 1'b1;
            for (int tributary = 0; tributary < TRIBUTARIES; tributary++)
              smp_i[tributary] = vector_in[vector_next][WORD_BITS * tributary +: WORD_BITS];
            drive_tag_now = vector_next;
            vector_next++;
          end else sample_mode = SAMPLES_OFF;
        end
        SAMPLES_MARKER: begin
          smp_valid_i = 1'b1;
          smp_i = marker_word;
          drive_tag_now = TAG_MARKER;
          sample_mode = SAMPLES_OFF;
        end
        default: ;
      endcase
    end
    drive_valid[slot(cycle + 1)] = smp_valid_i;
    drive_word[slot(cycle + 1)] = smp_i;
    drive_tag[slot(cycle + 1)] = drive_tag_now;
  endfunction

  // Lane ports

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    always @(posedge lane_clock[lane]) lane_edges[lane]++;
  end

  function automatic void check_lanes();
    bit stepped;
    string state;
    for (int lane = 0; lane < LANES; lane++) begin
      stepped = lane_edges[lane] != lane_model[lane].edges_seen;
      lane_model[lane].edges_seen = lane_edges[lane];

      // Check the gated clock stays still while squelched with no work pending
      if (stepped && cycle >= lanes_still_from)
        fail($sformatf("lane %0d clock has an edge %0d cycles after squelch, with the branch idle", lane, cycle - squelch_set_edge));

      // Step the lane's registers with the port values from before its edge
      if (stepped) begin
        lane_model[lane].last_edge = cycle;
        if (lane_model[lane].known && !lane_model[lane].reset_q) begin
          if (!lane_model[lane].in_reset) lane_resets++;
          lane_model[lane].in_reset = 1'b1;
          lane_model[lane].cleared = 1'b1;
          lane_model[lane].valid_q = '0;
          lane_model[lane].switch_q = 1'b0;
          lane_model[lane].loaded = 1'b0;
          lane_model[lane].zero_taps = 1'b1;
        end else begin
          lane_model[lane].in_reset = 1'b0;
          lane_model[lane].valid_q = {lane_model[lane].valid_q[2:0], lane_model[lane].window_valid};
          if (lane_model[lane].switch_q && lane_model[lane].loaded) lane_model[lane].zero_taps = 1'b0;
          if (lane_model[lane].load) lane_model[lane].loaded = 1'b1;
          lane_model[lane].switch_q = lane_model[lane].switch_in;
        end
        lane_model[lane].reset_q = lane_model[lane].reset_n;
        if (!lane_model[lane].reset_n) lane_model[lane].known = 1'b1;
      end

      // Check dac_valid_o and, until a loaded set is switched in, dac_o
      if (lane_model[lane].cleared) begin
        if (lane_model[lane].in_reset) state = "in reset";
        else state = "after reset";
        lane_checks++;
        check(lane_dac_valid[lane] == lane_model[lane].valid_q[3],
              $sformatf("lane %0d dac_valid_o is %0b %s, expected %0b", lane, lane_dac_valid[lane], state,
                        lane_model[lane].valid_q[3]));
        if (lane_model[lane].zero_taps)
          check(lane_dac[lane] == '0, $sformatf("lane %0d dac_o is %08h %s with the cleared taps, expected 0", lane,
                                                lane_dac[lane], state));
      end

      // Keep the ports for the lane's next edge
      lane_model[lane].reset_n = lane_reset_n[lane];
      lane_model[lane].window_valid = lane_window_valid[lane];
      lane_model[lane].load = lane_load[lane];
      lane_model[lane].switch_in = lane_switch[lane];
    end
  endfunction

  // Bench engine, a quarter period after every clk_fast edge

  initial begin
    foreach (smp_i[tributary]) smp_i[tributary] = '0;
    for (int index = 0; index < HISTORY; index++) begin
      phase_seen[index] = 2'd2;
      drive_valid[index] = 1'b0;
      drive_tag[index] = TAG_NONE;
      take_state[index] = NO;
      squelch_bit[index] = YES;
      copy_high[index] = YES;
      drain_counting[index] = MAYBE;
      gate_open[index] = MAYBE;
      fast_in_reset[index] = YES;
      half_in_reset[index] = YES;
      rephasing[index] = 1'b0;
    end
    foreach (latency[lane]) begin
      latency[lane] = -1;
      latency_found[lane] = 1'b0;
    end
    foreach (store_known[tributary, set]) begin
      store_known[tributary][set] = 1'b0;
      store[tributary][set] = '0;
    end
    foreach (capture_known[entry]) capture_known[entry] = 1'b0;
    foreach (lane_model[lane]) begin
      lane_model[lane] = '{default: '0};
      lane_model[lane].reset_n = 1'b1;
      lane_edges[lane] = 0;
    end
    change_sets(-NEVER, -NEVER, '0);
    forever begin
      @(posedge clk_fast);
      cycle++;
      #(period_ns / 4.0);

      // Stop the clk_fast model while the root mux selects scan_clk, and keep only the watchdog
      if (!failed && on_scan_clock && cycle > cycle_limit) fail($sformatf("watchdog, run still going after %0d cycles", cycle_limit));
      if (!failed && !on_scan_clock) begin
        observe_phase();
        run_packet_port();
        record_edge();
        decide_take();
        check_outputs();
        if (LANE_PROBES) check_lanes();
        drive_samples();
        sync_i = sync_edges.size() > 0 && cycle + 1 == sync_edges[0];
        ready_previous = pkt_in_ready_o;
        out_valid_previous = pkt_out_valid_o;
        out_data_previous = pkt_out_data_o;
        out_last_previous = pkt_out_last_o;
        qtr_reset_event = 1'b0;
        if (cycle > cycle_limit) fail($sformatf("watchdog, run still going after %0d cycles", cycle_limit));
      end
      -> tick;
    end
  end

  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_packets();
    int waited;
    longint progress;
    waited = 0;
    progress = packets_taken + responses_taken;
    while (source_queue.size() > 0 || expected_responses.size() > 0 ||
           ready_rule == READY_AT || ready_rule == READY_WITHIN || ready_rule == READY_AFTER_RESPONSE) begin
      @(tick);
      waited++;
      if (packets_taken + responses_taken != progress) begin
        progress = packets_taken + responses_taken;
        waited = 0;
      end
      if (waited > 400) fail("packet port made no progress in 400 cycles");
    end
    wait_cycles(12);
  endtask

  task automatic wait_until(input longint edge_index);
    while (cycle < edge_index) @(tick);
  endtask

  // Packets

  task automatic queue_packet(input logic [31:0] header, input logic [TAP_WORD_BITS-1:0] data, input int length,
                              input int last_at, input bit execute, input bit gaps, input int first_gap = 0);
    source_word_t word;
    for (int k = 0; k < length; k++) begin
      word.data = k == 0 ? header : k <= 8 ? data[32 * (k - 1) +: 32] : draw.bits32();
      word.last = k == last_at;
      word.ends_command = execute && k == length - 1;
      word.malformed = !execute && k == length - 1;
      word.gap = k == 0 ? 4'(first_gap) : gaps ? 4'(draw.range(1, 3)) : 4'd0;
      source_queue.push_back(word);
    end
    if (execute) command_queue.push_back('{header, data});
  endtask

  function automatic logic [31:0] header_of(input int opcode, input int tributary, input int field);
    logic [31:0] header;
    header = draw.bits32();
    header[31:28] = 4'(opcode);
    case (opcode)
      OP_TAP_WRITE, OP_TAP_READ: begin
        header[27:26] = 2'(tributary);
        header[5:0] = 6'(field);
      end
      OP_TAP_LOAD: header[5:0] = 6'(field);
      OP_CAPTURE_READ: begin
        header[27:26] = 2'(tributary);
        header[24] = 1'b0;
        header[7:0] = 8'(field);
      end
      OP_CONTROL: header[0] = field[0];
      default: ;
    endcase
    return header;
  endfunction

  task automatic command(input int opcode, input int tributary = 0, input int field = 0, input int gap = 0);
    queue_packet(header_of(opcode, tributary, field), '0, 1, 0, 1'b1, 1'b0, gap);
  endtask

  task automatic tap_write(input int tributary, input int set, input logic [TAP_WORD_BITS-1:0] data, input bit gaps = 1'b0);
    queue_packet(header_of(OP_TAP_WRITE, tributary, set), data, 9, 8, 1'b1, gaps);
  endtask

  task automatic write_set(input int set, input bit extreme);
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) tap_write(tributary, set, draw.store_word(extreme));
  endtask

  task automatic read_set(input int set);
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) command(OP_TAP_READ, tributary, set);
  endtask

  task automatic load_and_switch(input int set);
    command(OP_TAP_LOAD, 0, set);
    command(OP_TAP_SWITCH);
    wait_packets();
  endtask

  task automatic squelch(input bit value);
    command(OP_CONTROL, 0, value);
    wait_packets();
  endtask

  task automatic status();
    command(OP_STATUS);
    wait_packets();
  endtask

  task automatic check_no_response();
    wait_cycles(40);
    check(expected_responses.size() == 0 && !pkt_out_valid_o, "a response is left over");
  endtask

  // Model of each domain's reset

  function automatic void fast_reset_asserted();
    fast_reset_model = 1'b1;
    fast_reset_edge = cycle;
    shadow = '0;
    change_sets(cycle, cycle + FAST_RESET_WINDOW, '0);
  endfunction

  function automatic void half_reset_asserted();
    half_reset_model = 1'b1;
    half_reset_edge = cycle;
    forget_entries(HALF_RESET_WINDOW / 2 + 2);
    if (write_until >= cycle) write_until = cycle - 1;
    capture_armed = 1'b0;
    capture_wrapped = 1'b0;
    capture_pointer = 0;
    capture_pointer_known = 1'b1;
  endfunction

  function automatic void qtr_reset_asserted();
    qtr_reset_event = 1'b1;
    if (!squelch_model) begin
      squelch_unknown_until = cycle + QTR_SQUELCH_EDGE - 1;
      squelch_set_edge = cycle;
    end
    squelch_model = 1'b1;
    framing_model = 1'b0;
    load_set_model = 0;
    load_set_known = 1'b1;
    load_since_reset = 1'b0;
    switch_set_model = 0;
    switch_set_known = 1'b1;
    source_queue.delete();
    command_queue.delete();
    expected_responses.delete();
    hold_left = 0;
    response_edge = -1;
    ready_rule = READY_AFTER_RESET;
    pkt_in_valid_i = 1'b0;
  endfunction

  task automatic check_port_forced_low();
    #(period_ns / 8.0);
    check(!pkt_in_ready_o, "pkt_in_ready_o is not forced low at once by rst_qtr_n");
    check(!pkt_out_valid_o, "pkt_out_valid_o is not forced low at once by rst_qtr_n");
  endtask

  // Resets, asserted and released half a period after a clk_fast edge, called right after a tick

  task automatic assert_reset(input string domain);
    #(period_ns / 4.0);
    case (domain)
      "fast": begin
        rst_fast_n = 1'b0;
        fast_reset_asserted();
      end
      "half": begin
        rst_half_n = 1'b0;
        half_reset_asserted();
      end
      default: begin
        rst_qtr_n = 1'b0;
        qtr_reset_asserted();
        check_port_forced_low();
      end
    endcase
    $display("  %s reset asserted at cycle %0d", domain, cycle);
  endtask

  task automatic release_reset(input string domain);
    #(period_ns / 4.0);
    case (domain)
      "fast": begin
        rst_fast_n = 1'b1;
        fast_reset_model = 1'b0;
        fast_reset_edge = cycle;
      end
      "half": begin
        rst_half_n = 1'b1;
        half_reset_model = 1'b0;
        half_reset_edge = cycle;
      end
      default: begin
        rst_qtr_n = 1'b1;
        qtr_reset_event = 1'b1;
        // Offer a NOP at once, as the source must after every release
        command(OP_NOP);
      end
    endcase
    $display("  %s reset released at cycle %0d", domain, cycle);
  endtask

  // Release all three resets together, which starts the divided clocks afresh
  task automatic release_all(input bit at_once);
    #(period_ns / 4.0);
    rst_fast_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    qtr_reset_event = 1'b1;
    fast_reset_model = 1'b0;
    half_reset_model = 1'b0;
    fast_reset_edge = cycle;
    half_reset_edge = cycle;
    sync_ignored = 1'b0;
    phase_ref = cycle + FIRST_DIVIDED_EDGE;
    phase_base = phase_ref;
    phase_known = 1'b1;
    counter_held_until = cycle + FIRST_DIVIDED_EDGE - 2;
    settled_from = cycle + FIRST_DIVIDED_EDGE - 1;
    $display("  all resets released at cycle %0d, first divided edge expected at %0d", cycle, phase_ref);

    // Offer the first NOP and a STATUS either from the release on or once the port has settled
    if (!at_once) wait_cycles(24);
    command(OP_NOP);
    status();
  endtask

  task automatic power_up();
    $display("phase: power-up reset, sync ignored, first divided edge");
    sync_edges.push_back(12);
    sync_edges.push_back(21);
    wait_cycles(32);
    release_all(1'b0);
  endtask

  // Assert all three resets together in mid-run, as at power-up
  task automatic reset_all(input bit at_once);
    sample_mode = SAMPLES_OFF;
    #(period_ns / 4.0);
    rst_fast_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    fast_reset_asserted();
    half_reset_asserted();
    qtr_reset_asserted();
    phase_known = 1'b0;
    sync_ignored = 1'b1;
    counter_held_from = cycle + 2;
    counter_held_until = NEVER;
    check_port_forced_low();
    $display("  all resets asserted at cycle %0d", cycle);
    wait_cycles(12);
    sync_edges.push_back(cycle + 2);
    wait_cycles(20);
    release_all(at_once);
  endtask

  task automatic start_traffic(input int set);
    write_set(set, 1'b0);
    load_and_switch(set);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);
  endtask

  task automatic send_words(input int count);
    burst_left = count;
    sample_mode = SAMPLES_COUNT;
    while (burst_left > 0) @(tick);
    wait_cycles(8);
    sample_mode = SAMPLES_OFF;
  endtask

  task automatic capture_words(input int count);
    sample_mode = SAMPLES_OFF;
    wait_cycles(24);
    command(OP_CAPTURE_ARM);
    wait_packets();
    send_words(count);
  endtask

  task automatic read_entries(input int first, input int count);
    for (int entry = first; entry < first + count; entry++)
      for (int tributary = 0; tributary < TRIBUTARIES; tributary++) command(OP_CAPTURE_READ, tributary, entry % CAPTURE_DEPTH);
    wait_packets();
  endtask

  // Runs

  task automatic run_workload();
    logic [DAC_BITS-1:0] expected;
    bit usable;
    longint valid_samples;
    int worst;
    int best;
    real start_ns;
    real end_ns;

    power_up();
    $display("phase: load, switch and unsquelch");
    start_traffic(5);

    $display("phase: sustained traffic, every window's six older samples drawn independently of the previous window");
    wait_cycles(40);
    measuring = 1'b1;
    start_ns = $realtime;
    wait_cycles(2400);
    measuring = 1'b0;
    end_ns = $realtime;
    valid_samples = valid_output_cycles * LANES * LANE_OUTPUTS;
    $display("  %0d valid sub-DAC samples in %0d clk_fast cycles", valid_samples, measured_cycles);
    check(measured_cycles > 0 && valid_samples == 32 * measured_cycles, "throughput below 32 samples per cycle");
    $display("  %0d of %0d output cycles would differ for a lane that took x[-6] to x[-1] from its own previous window",
             independence_differs, independence_cycles);
    check(independence_cycles > 0 && independence_differs * 100 >= independence_cycles * 95,
          "too few output cycles tell a window's own older samples from the previous window's");

    $display("phase: latency marker");
    sample_mode = SAMPLES_OFF;
    wait_cycles(20);
    usable = 1'b0;
    while (!usable) begin
      usable = 1'b1;
      foreach (marker_word[tributary]) marker_word[tributary] = draw.word();
      for (int lane = 0; lane < LANES; lane++) begin
        sets_at(NEVER);
        expected = lane_output(window_of(marker_word[lane / 2], 0), candidate_sets[0][lane]);
        if (expected == '0) usable = 1'b0;
      end
    end
    sample_mode = SAMPLES_MARKER;
    wait_cycles(30);
    worst = 0;
    best = 1000;
    for (int lane = 0; lane < LANES; lane++) begin
      check(latency_found[lane], $sformatf("marker never reached lane %0d", lane));
      $display("  lane %0d latency %0d cycles", lane, latency[lane]);
      if (latency[lane] > worst) worst = latency[lane];
      if (latency[lane] < best) best = latency[lane];
    end

    sample_mode = SAMPLES_RANDOM;
    wait_cycles(40);
    status();

    if (valid_samples % measured_cycles == 0) $display("FIGURE samples_per_cycle %0d", valid_samples / measured_cycles);
    else $display("FIGURE samples_per_cycle %0.3f", real'(valid_samples) / real'(measured_cycles));
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_idle();
    real start_ns;
    int lane_edges_before [LANES];
    power_up();
    $display("phase: load, switch and unsquelch");
    start_traffic(9);
    wait_cycles(100);

    // Closed branch gates only save power. A gate left open gives the same port values, so only the probe
    // build can tell whether the lane gates closed, and the gear, output, input and capture gates go unchecked.
    $display("phase: squelched with words arriving");
    foreach (lane_edges[lane]) lane_edges_before[lane] = lane_edges[lane];
    squelch(1'b1);
    if (LANE_PROBES) begin
      lanes_still_from = squelch_set_edge + DRAIN_LAST_EDGE + 1;
      check(cycle < lanes_still_from, "the lane clock check starts late");
      $display("  lane clocks must stay still from edge %0d, %0d edges after the squelch bit was set", lanes_still_from,
               DRAIN_LAST_EDGE + 1);
    end
    wait_cycles(64);
    start_ns = $realtime;
    wait_cycles(2400);
    if (LANE_PROBES) begin
      foreach (lane_edges[lane])
        check(lane_edges_before[lane] > 100, $sformatf("lane %0d clock had %0d edges in traffic", lane, lane_edges_before[lane]));
      $display("  lane clocks: %0d edges up to squelch, the last %0d edges after it, none in the %0d cycles from edge %0d",
               lane_edges_before[0], lane_model[0].last_edge - squelch_set_edge, cycle - lanes_still_from + 1, lanes_still_from);
    end
    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    status();
  endtask

  task automatic run_reset_fast();
    power_up();
    write_set(1, 1'b0);
    write_set(2, 1'b0);
    load_and_switch(1);
    squelch(1'b0);
    capture_words(6);
    command(OP_CAPTURE_FREEZE);
    wait_packets();
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);

    $display("phase: fast reset in mid-traffic");
    assert_reset("fast");
    status();
    wait_cycles(2);
    release_reset("fast");
    command(OP_STATUS);
    wait_packets();
    wait_cycles(40);

    $display("phase: switch without load leaves zero taps");
    command(OP_TAP_SWITCH);
    wait_packets();
    wait_cycles(50);

    $display("phase: other domains kept their state");
    read_set(1);
    for (int entry = 0; entry < 6; entry++) command(OP_CAPTURE_READ, entry % TRIBUTARIES, entry);
    status();

    $display("phase: load and switch after the reset");
    load_and_switch(2);
    wait_cycles(60);

    $display("phase: fast reset while squelched");
    squelch(1'b1);
    wait_cycles(40);
    assert_reset("fast");
    wait_cycles(12);
    release_reset("fast");
    wait_cycles(4);
    squelch(1'b0);
    wait_cycles(60);
    load_and_switch(1);
    wait_cycles(60);
    status();
  endtask

  task automatic run_reset_half();
    int written;
    power_up();
    write_set(3, 1'b0);
    load_and_switch(3);
    squelch(1'b0);

    $display("phase: capture armed with traffic");
    sample_mode = SAMPLES_OFF;
    wait_cycles(24);
    command(OP_CAPTURE_ARM);
    wait_packets();
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(80);
    written = capture_pointer;

    $display("phase: half reset in mid-traffic, read-back while rst_half_n is asserted");
    assert_reset("half");
    wait_cycles(16);
    for (int entry = 0; entry < 3; entry++)
      for (int tributary = 0; tributary < TRIBUTARIES; tributary++) command(OP_CAPTURE_READ, tributary, entry);
    status();
    wait_cycles(8);
    release_reset("half");
    command(OP_STATUS);
    wait_packets();
    wait_cycles(40);

    $display("phase: capture buffer kept, pointer cleared");
    sample_mode = SAMPLES_OFF;
    wait_cycles(24);
    status();
    for (int entry = 0; entry < written - 2 && entry < 24; entry += 3) command(OP_CAPTURE_READ, entry % TRIBUTARIES, entry);
    wait_packets();
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(40);

    $display("phase: half reset while squelched");
    squelch(1'b1);
    wait_cycles(40);
    assert_reset("half");
    wait_cycles(24);
    release_reset("half");
    wait_cycles(24);
    squelch(1'b0);
    wait_cycles(60);
    status();
  endtask

  task automatic run_reset_qtr();
    power_up();
    write_set(4, 1'b0);
    write_set(6, 1'b0);
    load_and_switch(4);
    command(OP_TAP_LOAD, 0, 6);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);

    $display("phase: quarter reset during a response under back-pressure");
    sink_hold = 1'b1;
    command(OP_TAP_READ, 2, 4);
    while (!pkt_out_valid_o) @(tick);
    wait_cycles(6);
    assert_reset("qtr");
    sink_hold = 1'b0;
    wait_cycles(48);
    release_reset("qtr");
    wait_packets();
    status();
    read_set(4);
    wait_packets();

    $display("phase: unsquelch keeps the active set, switch takes the kept shadow");
    squelch(1'b0);
    wait_cycles(60);
    command(OP_TAP_SWITCH);
    wait_packets();
    wait_cycles(60);

    $display("phase: quarter reset in the middle of a packet");
    tap_write(1, 7, draw.store_word(1'b0), 1'b1);
    while (source_queue.size() > 5) @(tick);
    assert_reset("qtr");
    store_known[1][7] = 1'b0;
    wait_cycles(40);
    release_reset("qtr");
    status();
    check_no_response();

    $display("phase: quarter reset in traffic at each clk_qtr phase, squelch code from the fourth edge");
    for (int offset = 0; offset < 4; offset++) begin
      squelch(1'b0);
      sample_mode = SAMPLES_RANDOM;
      wait_cycles(40);
      while ((cycle - phase_ref) % 4 != offset) @(tick);
      assert_reset("qtr");
      wait_cycles(40);
      release_reset("qtr");
      status();
    end

    $display("phase: quarter reset while squelched");
    squelch(1'b0);
    wait_cycles(40);
    squelch(1'b1);
    wait_cycles(40);
    assert_reset("qtr");
    wait_cycles(40);
    release_reset("qtr");
    status();
    squelch(1'b0);
    wait_cycles(60);
    status();
  endtask

  task automatic run_sync();
    // Sequence of target phases that meets every counter value at every target phase once
    int targets [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    longint edge_index;
    int pairs;
    power_up();
    start_traffic(11);

    $display("phase: sync at every counter value to every target phase, in mid-traffic");
    for (int index = 1; index < 17; index++) begin
      wait_cycles(draw.range(16, 24));
      edge_index = cycle + 3;
      while ((edge_index - phase_base) % 4 != targets[index]) edge_index++;
      sync_edges.push_back(edge_index);
      wait_until(edge_index + 1);
      $display("  sync at cycle %0d, counter %0d, target phase %0d", edge_index, rephase_counter, targets[index]);
      wait_until(edge_index + REPHASE_CYCLES + 2);
    end
    pairs = 0;
    foreach (rephase_pairs[counter, target]) pairs += int'(rephase_pairs[counter][target]);
    $display("  %0d of 16 pairs of counter value and target phase met", pairs);
    check(pairs == 16, "a pair of counter value and target phase was never met");

    $display("phase: a second sync during the hold, the last one wins");
    for (int offset = 2; offset <= 4; offset++) begin
      wait_cycles(draw.range(16, 24));
      edge_index = cycle + 3;
      while ((edge_index - phase_ref) % 4 != 3) edge_index++;
      sync_edges.push_back(edge_index);
      sync_edges.push_back(edge_index + offset);
      wait_until(edge_index + offset + REPHASE_CYCLES + 2);
      $display("  syncs at cycles %0d and %0d, phase taken from the second", edge_index, edge_index + offset);
    end
    wait_cycles(40);

    $display("phase: packet port after re-phasing");
    write_set(12, 1'b0);
    load_and_switch(12);
    wait_cycles(60);
    status();
  endtask

  task automatic run_squelch();
    int pulses [6] = '{4, 8, 20, 24, 28, 64};
    int gap;
    string exit_kind;
    power_up();
    write_set(20, 1'b0);
    write_set(21, 1'b1);
    load_and_switch(20);
    squelch(1'b0);
    capture_words(8);
    command(OP_CAPTURE_FREEZE);
    wait_packets();
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);

    $display("phase: squelch entry in mid-traffic");
    squelch(1'b1);
    $display("  squelch set at edge %0d, squelch code on dac from edge %0d", squelch_set_edge, squelch_set_edge + 2);
    wait_cycles(60);
    status();

    $display("phase: read-back while squelched");
    read_set(20);
    for (int entry = 0; entry < 8; entry++) command(OP_CAPTURE_READ, entry % TRIBUTARIES, entry);
    status();

    $display("phase: load and switch while squelched, then unsquelch");
    load_and_switch(21);
    wait_cycles(40);
    squelch(1'b0);
    wait_cycles(60);

    $display("phase: squelch pulses of 4 to 64 cycles, draining and idle exits");
    foreach (pulses[index]) begin
      gap = pulses[index] / 4 - 1;
      command(OP_CONTROL, 0, 1);
      command(OP_CONTROL, 0, 0, gap);
      wait_packets();
      wait_cycles(40);
      check(squelch_clear_edge - squelch_set_edge == pulses[index], "squelch pulse of the wrong length");
      check(resume_take - squelch_clear_edge == (pulses[index] <= DRAIN_CYCLES ? 2 : 4),
            $sformatf("first word taken %0d edges after the clear", resume_take - squelch_clear_edge));
      exit_kind = pulses[index] <= DRAIN_CYCLES ? "draining" : "idle";
      $display("  squelch from edge %0d to %0d: first word taken %0d edges after the clear (%s)", squelch_set_edge,
               squelch_clear_edge, resume_take - squelch_clear_edge, exit_kind);
    end
    $display("  words taken before a short pulse and due after it: %0d shown, %0d replaced by the squelch code",
             presquelch_shown, presquelch_hidden);
    status();
  endtask

  task automatic run_taps();
    logic [TAP_WORD_BITS-1:0] fresh;
    longint taken;
    power_up();
    for (int set = 30; set < 40; set++) write_set(set, set % 2 == 1);
    load_and_switch(30);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(40);

    $display("phase: write then load of the same set");
    write_set(31, 1'b1);
    load_and_switch(31);
    wait_cycles(40);

    $display("phase: load then write of the same set");
    command(OP_TAP_LOAD, 0, 32);
    write_set(32, 1'b0);
    command(OP_TAP_SWITCH);
    wait_packets();
    wait_cycles(40);
    load_and_switch(32);
    wait_cycles(40);

    $display("phase: TAP_LOAD and TAP_SWITCH back to back, and the switch offered at each clk_qtr edge of the load");
    for (int offset = 0; offset < 4; offset++) begin
      command(OP_TAP_LOAD, 0, 33 + offset);
      command(OP_TAP_SWITCH, 0, 0, offset);
      wait_packets();
      check(switch_edge == load_edge + LOAD_DONE_EDGE + 4, $sformatf("TAP_SWITCH taken %0d edges after the load",
                                                                     switch_edge - load_edge));
      $display("  switch offered %0d edges after the load taken at edge %0d, taken at edge %0d, new set from lane edge %0d",
               4 * (offset + 1), load_edge, switch_edge, switch_edge + SWITCH_LANE_EDGE);
      wait_cycles(40);
      check(active_is(shadow), "the loaded set is not the active one");
      status();
    end

    $display("phase: load and switch while rst_fast_n is asserted");
    command(OP_TAP_LOAD, 0, 30);
    wait_packets();
    assert_reset("fast");
    command(OP_TAP_SWITCH);
    command(OP_TAP_LOAD, 0, 31);
    command(OP_TAP_SWITCH);
    wait_packets();
    release_reset("fast");
    wait_cycles(40);
    command(OP_TAP_SWITCH);
    wait_packets();
    wait_cycles(40);
    status();

    $display("phase: load and switch after the reset");
    load_and_switch(34);
    wait_cycles(40);

    // Release rst_fast_n four edges after the load is taken, so that the lanes' last edge in reset is
    // Q1 + 2. Their last two shadow writes, on Q1 + 3 and Q1 + 4, must then take the set.
    $display("phase: load whose shadow writes straddle the end of a fast reset");
    assert_reset("fast");
    wait_cycles(12);
    taken = load_edge;
    command(OP_TAP_LOAD, 0, 35);
    while (load_edge == taken) @(tick);
    wait_until(load_edge + 4);
    release_reset("fast");
    for (int lane = 0; lane < LANES; lane++) shadow[lane] = lane_set(store[lane / 2][35], lane);
    $display("  load taken at edge %0d, Q1 at %0d, lanes out of reset from edge %0d", load_edge, load_edge + 8,
             load_edge + 11);
    wait_packets();
    command(OP_TAP_SWITCH);
    wait_packets();
    wait_cycles(40);
    check(active_is(shadow), "the set loaded across the end of the reset is not the active one");
    status();

    $display("phase: reserved tap bits and extreme taps");
    fresh = draw.store_word(1'b1);
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) tap_write(tributary, 63, ~fresh ^ {TRIBUTARIES{64'(tributary)}});
    draw.extreme_samples = 1'b1;
    load_and_switch(63);
    wait_cycles(200);
    draw.extreme_samples = 1'b0;
    read_set(63);
    status();
  endtask

  task automatic run_capture();
    int captured;
    power_up();
    write_set(40, 1'b0);
    load_and_switch(40);
    squelch(1'b0);

    $display("phase: arm, traffic and freeze");
    capture_words(40);
    status();
    command(OP_CAPTURE_READ, 1, 3);
    command(OP_CAPTURE_FREEZE);
    status();
    for (int entry = 0; entry < 40; entry += 5)
      for (int tributary = 0; tributary < TRIBUTARIES; tributary++) command(OP_CAPTURE_READ, tributary, entry + tributary);
    wait_packets();

    $display("phase: wrap");
    capture_words(255);
    status();
    send_words(1);
    status();
    send_words(44);
    status();
    command(OP_CAPTURE_FREEZE);
    status();
    foreach (capture_known[entry])
      if (entry % 37 == 0 || (entry >= 42 && entry <= 46) || entry == 255) command(OP_CAPTURE_READ, entry % TRIBUTARIES, entry);
    wait_packets();

    $display("phase: capture armed on continuous traffic, then squelch without freeze");
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(40);
    command(OP_CAPTURE_ARM);
    wait_packets();
    wait_cycles(draw.range(40, 60));
    squelch(1'b1);
    captured = capture_pointer;
    $display("  capture armed on edge %0d, squelch set at edge %0d, %0d words captured", write_from, squelch_set_edge, captured);
    check(capture_pointer_known && captured > 16, "capture did not run on continuous traffic");

    $display("phase: refused reads while squelched and armed, 600 ns after the branches went idle");
    wait_until(squelch_set_edge + DRAIN_LAST_EDGE + 600);
    status();
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) command(OP_CAPTURE_READ, tributary, tributary);
    status();
    check(capture_pointer == captured, "the capture pointer moved while squelched");

    $display("phase: freeze while squelched, then read back the words taken before squelch");
    command(OP_CAPTURE_FREEZE);
    status();
    read_entries(0, captured);
    wait_cycles(600);
    read_entries(captured - 8, 8);
    for (int entry = 0; entry < captured; entry += 7) command(OP_CAPTURE_READ, entry % TRIBUTARIES, entry);
    wait_packets();
    sample_mode = SAMPLES_OFF;

    $display("phase: arm clears the pointer");
    squelch(1'b0);
    capture_words(3);
    status();
    command(OP_CAPTURE_FREEZE);
    command(OP_CAPTURE_READ, 0, 2);
    status();

    $display("phase: arm and freeze on continuous traffic");
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(20);
    command(OP_CAPTURE_ARM);
    command(OP_CAPTURE_FREEZE, 0, 0, 5);
    wait_packets();
    sample_mode = SAMPLES_OFF;
    wait_cycles(24);
    status();
    $display("  first word taken on edge %0d, last on edge %0d, %0d words captured", write_from, write_until, capture_pointer);
    read_entries(0, capture_pointer + 1);
  endtask

  task automatic run_packets();
    logic [TAP_WORD_BITS-1:0] data;
    logic [TAP_WORD_BITS-1:0] old_word;
    logic [TAP_WORD_BITS-1:0] new_word;
    logic [TAP_WORD_BITS-1:0] fresh;
    source_word_t remainder [$];
    string outcome;
    power_up();
    write_set(50, 1'b0);
    load_and_switch(50);

    $display("phase: short packets");
    queue_packet(header_of(OP_TAP_WRITE, 0, 50), draw.store_word(1'b0), 4, 3, 1'b0, 1'b0);
    queue_packet(header_of(OP_TAP_WRITE, 1, 50), draw.store_word(1'b0), 1, 0, 1'b0, 1'b0);
    status();
    status();
    read_set(50);

    $display("phase: long packets");
    queue_packet(header_of(OP_TAP_LOAD, 0, 51), '0, 3, 2, 1'b0, 1'b0);
    queue_packet(header_of(OP_CONTROL, 0, 0), {8{header_of(OP_CONTROL, 0, 0)}}, 4, 3, 1'b0, 1'b0);
    queue_packet(header_of(OP_TAP_WRITE, 2, 50), draw.store_word(1'b0), 11, 10, 1'b0, 1'b0);
    status();
    read_set(50);

    $display("phase: unknown opcodes");
    for (int opcode = 10; opcode < 16; opcode++) begin
      queue_packet(header_of(opcode, 0, 0), '0, 1, 0, 1'b0, 1'b0);
      status();
    end
    queue_packet(header_of(12, 0, 0), {8{header_of(OP_STATUS, 0, 0)}}, 3, 2, 1'b0, 1'b0);
    status();
    status();

    $display("phase: valid gaps");
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) tap_write(tributary, 52, draw.store_word(1'b1), 1'b1);
    read_set(52);
    wait_packets();

    $display("phase: back-pressure on pkt_out");
    sink_stalls = 1'b1;
    for (int round = 0; round < 3; round++) begin
      read_set(52);
      status();
    end
    sink_stalls = 1'b0;
    sink_hold = 1'b1;
    command(OP_TAP_READ, 3, 50);
    command(OP_STATUS);
    wait_cycles(80);
    check(source_queue.size() == 1, "a command was taken while a response was held back");
    sink_hold = 1'b0;
    wait_packets();

    $display("phase: TAP_WRITE cut short after five words, then TAP_SWITCH at once");
    write_set(54, 1'b0);
    command(OP_TAP_LOAD, 0, 54);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(40);
    queue_packet(header_of(OP_TAP_WRITE, 1, 55), draw.store_word(1'b0), 5, 4, 1'b0, 1'b0);
    command(OP_TAP_SWITCH);
    wait_packets();
    $display("  short TAP_WRITE dropped, TAP_SWITCH taken at edge %0d", switch_edge);
    wait_cycles(40);
    check(active_is(shadow), "the switch after the short packet did not make the loaded set active");
    status();
    command(OP_TAP_READ, 1, 55);
    wait_packets();
    sample_mode = SAMPLES_OFF;

    $display("phase: quarter reset during each word of a TAP_WRITE");
    for (int word = 0; word <= 9; word++) begin
      data = draw.store_word(1'b0);
      received_log.delete();
      command(OP_TAP_READ, word % TRIBUTARIES, 53);
      wait_packets();
      old_word = '0;
      for (int k = 0; k < 8; k++) old_word[32 * k +: 32] = received_log[k + 1];
      tap_write(word % TRIBUTARIES, 53, data);
      while (source_queue.size() > 9 - word) @(tick);
      assert_reset("qtr");
      store_known[word % TRIBUTARIES][53] = 1'b0;
      wait_cycles(40);
      release_reset("qtr");
      wait_cycles(4);
      command(OP_STATUS);
      wait_packets();
      check(responses_taken > 0 && received_log.size() == 11, $sformatf("the packet after the reset at word %0d ran %0d times",
                                                                        word, (received_log.size() - 9) / 2));
      check_no_response();
      received_log.delete();
      command(OP_TAP_READ, word % TRIBUTARIES, 53);
      wait_packets();
      new_word = '0;
      for (int k = 0; k < 8; k++) new_word[32 * k +: 32] = received_log[k + 1];
      check(new_word == old_word || new_word == data, $sformatf("tap store word neither old nor new after a reset at word %0d", word));
      if (word < 9) check(new_word == old_word, $sformatf("TAP_WRITE cut at word %0d still wrote", word));
      outcome = new_word == data ? "completed" : "did not start";
      $display("  reset after %0d words: the write %s", word, outcome);
      store[word % TRIBUTARIES][53] = new_word;
      store_known[word % TRIBUTARIES][53] = 1'b1;
    end

    $display("phase: source resumes the interrupted TAP_WRITE after the reset");
    for (int word = 1; word < 9; word += 3) begin
      data = draw.store_word(1'b0);
      // Give every data word an unknown opcode, so a port that fails to drop them flags a framing error
      for (int k = 0; k < 8; k++) data[32 * k + 28 +: 4] = 4'hf;
      received_log.delete();
      command(OP_TAP_READ, word % TRIBUTARIES, 53);
      wait_packets();
      old_word = '0;
      for (int k = 0; k < 8; k++) old_word[32 * k +: 32] = received_log[k + 1];
      tap_write(word % TRIBUTARIES, 53, data);
      while (source_queue.size() > 9 - word) @(tick);
      remainder = source_queue;
      assert_reset("qtr");
      wait_cycles(40);
      foreach (remainder[index]) begin
        remainder[index].ends_command = 1'b0;
        source_queue.push_back(remainder[index]);
      end
      release_reset("qtr");
      wait_cycles(4);
      received_log.delete();
      command(OP_STATUS);
      command(OP_TAP_READ, word % TRIBUTARIES, 53);
      wait_packets();
      check(received_log.size() == 11, $sformatf("%0d response words after resuming at word %0d, expected 11",
                                                 received_log.size(), word));
      new_word = '0;
      for (int k = 0; k < 8; k++) new_word[32 * k +: 32] = received_log[k + 3];
      check(new_word == old_word, $sformatf("TAP_WRITE resumed after a reset at word %0d still wrote", word));
      $display("  resumed after %0d words: the remainder was dropped", word);
    end

    $display("phase: good packets after the resets");
    fresh = draw.store_word(1'b0);
    tap_write(0, 53, fresh);
    read_set(53);
    status();

    $display("phase: clean quarter reset at each clk_qtr phase, then NOP and TAP_WRITE offered at once");
    for (int offset = 0; offset < 4; offset++) begin
      wait_cycles(20);
      while ((cycle - phase_ref) % 4 != offset) @(tick);
      assert_reset("qtr");
      wait_cycles(40);
      fresh = draw.store_word(1'b0);
      release_reset("qtr");
      tap_write(2, 56 + offset, fresh);
      wait_packets();
      command(OP_TAP_READ, 2, 56 + offset);
      status();
      $display("  released %0d edges after a clk_qtr edge: the TAP_WRITE after the NOP executed once", offset);
    end

    $display("phase: all three resets again, NOP and STATUS offered from the release on");
    reset_all(1'b1);
    read_set(56);
    status();
  endtask

  task automatic read_vectors();
    foreach (vector_taps[index]) vector_taps[index] = '0;
    foreach (vector_in[index]) vector_in[index] = '0;
    foreach (vector_out[index]) vector_out[index] = '0;
    $readmemh("tests/cases/vectors_taps.hex", vector_taps);
    $readmemh("tests/cases/vectors_in.hex", vector_in);
    $readmemh("tests/cases/vectors_out.hex", vector_out);
    check(vector_taps[TRIBUTARIES - 1] != '0 && vector_taps[TRIBUTARIES] == '0, "vectors_taps.hex is missing or has the wrong length");
    check(vector_in[VECTOR_WORDS - 1] != '0 && vector_in[VECTOR_WORDS] == '0, "vectors_in.hex is missing or has the wrong length");
    check(vector_out[VECTOR_WORDS - 1] != '0 && vector_out[VECTOR_WORDS] == '0, "vectors_out.hex is missing or has the wrong length");
  endtask

  task automatic run_vectors();
    power_up();
    read_vectors();

    $display("phase: load the vector tap set");
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) tap_write(tributary, VECTOR_SET, vector_taps[tributary]);
    read_set(VECTOR_SET);
    load_and_switch(VECTOR_SET);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);

    $display("phase: vector words");
    sample_mode = SAMPLES_VECTORS;
    while (sample_mode == SAMPLES_VECTORS) @(tick);
    wait_cycles(20);
    check(vector_checks == 2 * VECTOR_WORDS, $sformatf("%0d vector output cycles compared, expected %0d", vector_checks,
                                                       2 * VECTOR_WORDS));
    status();
  endtask

  // Take every port change of dac_o as a register output, which must follow a scan_clk rising edge
  always @(posedge scan_clk) scan_rise_ns = $realtime;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scan_timing
    always @(dac_o[lane]) begin
      if (on_scan_clock && !failed)
        check($realtime == scan_rise_ns, $sformatf("dac lane %0d changed at %0.3f ns, %0.3f ns after the last scan_clk rising edge",
                                                   lane, $realtime, $realtime - scan_rise_ns));
    end
  end

  task automatic run_scan_clock();
    dac_set_t expected [longint];
    dac_set_t shown;
    dac_set_t held;
    int next_word;
    longint scan_edge;
    longint last_due;

    power_up();
    read_vectors();

    $display("phase: load the vector tap set on clk_fast");
    for (int tributary = 0; tributary < TRIBUTARIES; tributary++) tap_write(tributary, VECTOR_SET, vector_taps[tributary]);
    load_and_switch(VECTOR_SET);
    squelch(1'b0);
    sample_mode = SAMPLES_RANDOM;
    wait_cycles(60);
    sample_mode = SAMPLES_OFF;
    wait_cycles(20);

    // Switch the root mux while clk_fast and scan_clk are both low, so that no gate sees a partial pulse.
    // clk_fast keeps running, and the block must not follow it.
    $display("phase: test_mode set with scan_en low, block on scan_clk at %0.1f ns, clk_fast left running", SCAN_PERIOD_NS);
    @(negedge clk_fast);
    #(period_ns / 8.0);
    on_scan_clock = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;
    smp_valid_i = 1'b0;
    fork
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    join_none

    // Every gate is open in test_mode, so the input stage takes a word on every edge. The gearbox still sends
    // window 0 and window 1 on the edges after a counter step to an odd value, and each word is held over
    // the two edges whose windows the lanes take.
    next_word = 0;
    last_due = 0;
    scan_edge = 0;
    while (next_word < VECTOR_WORDS || scan_edge <= last_due + 4) begin
      @(posedge scan_clk);
      scan_edge++;
      #(SCAN_PERIOD_NS / 4.0);

      // Check the outputs a quarter period after the edge
      foreach (dac_o[lane]) shown[lane] = dac_o[lane];
      held = '0;
      if (expected.exists(scan_edge)) begin
        held = expected[scan_edge];
        scan_checks++;
      end
      foreach (dac_o[lane])
        check(shown[lane] == held[lane], $sformatf("dac lane %0d is %08h at scan_clk edge %0d, expected %08h", lane, shown[lane],
                                                   scan_edge, held[lane]));

      // Offer the next vector word ahead of an edge that follows an even counter value
      if (!sync_phase_o[0]) begin
        smp_valid_i = next_word < VECTOR_WORDS;
        for (int tributary = 0; tributary < TRIBUTARIES; tributary++)
          smp_i[tributary] = smp_valid_i ? vector_in[next_word][WORD_BITS * tributary +: WORD_BITS] : draw.word();
        if (smp_valid_i) begin
          for (int window = 0; window < 2; window++) begin
            foreach (dac_o[lane]) held[lane] = vector_out[next_word][DAC_BITS * (LANES * window + lane) +: DAC_BITS];
            expected[scan_edge + 1 + OUTPUT_LATENCY + window] = held;
          end
          last_due = scan_edge + 2 + OUTPUT_LATENCY;
          next_word++;
        end
      end

      // Check again just before the next rising edge, after the falling one
      #(SCAN_PERIOD_NS / 2.0);
      foreach (dac_o[lane])
        check(dac_o[lane] == shown[lane], $sformatf("dac lane %0d changed between scan_clk rising edges %0d and %0d", lane,
                                                    scan_edge, scan_edge + 1));
    end
    $display("  %0d scan_clk edges, %0d vector words, %0d output cycles compared", scan_edge, next_word, scan_checks);
    check(scan_checks == 2 * VECTOR_WORDS, $sformatf("%0d vector output cycles compared on scan_clk, expected %0d", scan_checks,
                                                     2 * VECTOR_WORDS));
  endtask

  // Run selection

  initial begin
    longint seed;
    seed = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    draw.seed(test_name, seed);
    $display("txeq_tb: test %s, clk_fast period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": begin
        cycle_limit = 8000;
        run_workload();
      end
      "idle": begin
        cycle_limit = 8000;
        run_idle();
      end
      "reset_fast": run_reset_fast();
      "reset_half": run_reset_half();
      "reset_qtr": run_reset_qtr();
      "sync": run_sync();
      "squelch": run_squelch();
      "taps": run_taps();
      "capture": begin
        cycle_limit = 40000;
        run_capture();
      end
      "packets": run_packets();
      "vectors": run_vectors();
      "scan_clock": run_scan_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_packets();
    check(expected_responses.size() == 0 && source_queue.size() == 0, "packets left over at the end");
    if (!failed) begin
      $display("%0d checks, %0d output cycles (%0d strict, %0d relaxed), %0d packets, %0d response words, %0d switches",
               checks, output_checks, strict_cycles, relaxed_cycles, packets_taken, responses_taken, switches_seen);
      if (LANE_PROBES) $display("lane ports: %0d checks over %0d lane resets", lane_checks, lane_resets);
      $display("%0d passed, 0 failed", checks);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule

// Branch clock gate probes
`ifdef TXEQ_GATE_PROBES
`include "txeq_gate_probes.svh"
`endif
