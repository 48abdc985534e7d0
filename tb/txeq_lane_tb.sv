// Findlay-TXEQ lane testbench

`timescale 1ns / 1ps

module txeq_lane_tb;

  import txeq_pkg::*;

  // Lane pipeline, clk_fast edges from taking a window to its dac_o
  localparam int LATENCY = 3;

  // Resets are held for at least 8 edges
  localparam int MIN_RESET_EDGES = 8;
  localparam int POWER_UP_EDGES = 12;

  // The top holds tap_load_i over four clk_fast edges
  localparam int LOAD_EDGES = 4;

  localparam int HISTORY = 16;
  localparam int OFFSET_FIELD = 2 * TAPS_PER_PATH * TAP_BITS;
  localparam int VECTOR_WORDS = 320;
  localparam int VECTOR_WINDOWS = 2 * VECTOR_WORDS;
  localparam int CASE_SETS = 49;
  localparam int CASE_WINDOWS = 16;
  localparam int IDLE_EDGES = 2400;

  // Windows of the measured full load, as many as the top's workload measures
  localparam int MEASURED_WINDOWS = 2400;

  // A squelched top passes 24 more edges to the lane before its lane gate closes
  localparam int DRAIN_EDGES = 24;

  typedef enum int {STREAM_RANDOM, STREAM_STILL, STREAM_MANUAL} stream_t;

  // Ports of the design
  logic                    clk_fast = 1'b0;
  logic                    rst_n = 1'b0;
  logic [WINDOW_BITS-1:0]  win_i = '0;
  logic                    win_valid_i = 1'b0;
  logic [TAP_SET_BITS-1:0] tap_i = '0;
  logic                    tap_load_i = 1'b0;
  logic                    tap_switch_i = 1'b0;
  logic [DAC_BITS-1:0]     dac_o;
  logic                    dac_valid_o;
  logic                    scan_en = 1'b0;
  logic [LANE_CHAINS-1:0]  scan_in = '0;
  logic [LANE_CHAINS-1:0]  scan_out;

  txeq_lane dut (
    .clk_fast     (clk_fast),
    .rst_n        (rst_n),
    .win_i        (win_i),
    .win_valid_i  (win_valid_i),
    .tap_i        (tap_i),
    .tap_load_i   (tap_load_i),
    .tap_switch_i (tap_switch_i),
    .dac_o        (dac_o),
    .dac_valid_o  (dac_valid_o),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock, which stops low while clock_running is 0
  real period_ns = 1.0;
  bit  clock_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clock_running || clk_fast) clk_fast = ~clk_fast;
    end
  end

  // Bench state
  string   test_name = "";
  bit      failed = 1'b0;
  longint  cycle = 0;
  longint  cycle_limit = 20000;
  longint  checks = 0;
  longint  file_checks = 0;
  longint  reset_edges = 0;
  longint  resets = 0;
  longint  switches = 0;
  event    tick;
  stream_t stream = STREAM_RANDOM;
  int      valid_percent = 50;
  bit      extreme = 1'b0;

  // Lane as the bench knows it, after each edge
  bit                      reset_known = 1'b0;
  bit                      reset_sampled = 1'b0;
  bit                      in_reset = 1'b0;
  bit                      in_reset_before = 1'b0;
  longint                  since_reset = 0;
  logic [TAP_SET_BITS-1:0] shadow = '0;
  logic [TAP_SET_BITS-1:0] active = '0;
  bit                      switch_pending = 1'b0;
  logic [LATENCY-1:0]      valid_pipe = '0;
  logic [WINDOW_BITS-1:0]  window_taken [HISTORY];
  logic [TAP_SET_BITS-1:0] set_used [HISTORY];
  bit                      set_known [HISTORY];
  bit                      expect_known = 1'b0;
  logic [DAC_BITS-1:0]     expect_dac = '0;
  bit                      expect_valid = 1'b0;

  // Outputs due from the reference model's vectors
  longint                  due_edge [$];
  logic [DAC_BITS-1:0]     due_dac [$];

  // Vectors of the whole block and of the lane alone
  logic [TAP_WORD_BITS-1:0]         vector_taps [TRIBUTARIES + 1];
  logic [TRIBUTARIES*WORD_BITS-1:0] vector_in [VECTOR_WORDS + 1];
  logic [2*LANES*DAC_BITS-1:0]      vector_out [VECTOR_WORDS + 1];
  logic [TAP_SET_BITS-1:0]          case_taps [CASE_SETS + 1];
  logic [WINDOW_BITS-1:0]           case_in [CASE_SETS * CASE_WINDOWS + 1];
  logic [DAC_BITS-1:0]              case_out [CASE_SETS * CASE_WINDOWS + 1];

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

  function automatic int slot(input longint edge_index);
    return int'(edge_index % HISTORY);
  endfunction

  // Lane filter

  function automatic int sample_at(input logic [WINDOW_BITS-1:0] window, input int time_index);
    return int'($signed(window[SAMPLE_BITS * (time_index + OLD_SAMPLES) +: SAMPLE_BITS]));
  endfunction

  function automatic int tap_at(input logic [TAP_SET_BITS-1:0] taps, input int index);
    return int'($signed(taps[TAP_BITS * index +: TAP_BITS]));
  endfunction

  function automatic logic [DAC_BITS-1:0] filtered(input logic [WINDOW_BITS-1:0] window,
                                                   input logic [TAP_SET_BITS-1:0] taps);
    logic [DAC_BITS-1:0] result;
    int sum;
    for (int j = 0; j < LANE_OUTPUTS; j++) begin
      sum = 16 * int'($signed(taps[OFFSET_FIELD +: OFFSET_BITS])) + 128;
      for (int k = 0; k < TAPS_PER_PATH; k++) begin
        sum += tap_at(taps, k) * sample_at(window, 2 * j - 2 * k);
        sum += tap_at(taps, TAPS_PER_PATH + k) * sample_at(window, 2 * j + 1 - 2 * k);
      end
      sum = sum >>> 8;
      if (sum > 127) sum = 127;
      if (sum < -128) sum = -128;
      result[SAMPLE_BITS * j +: SAMPLE_BITS] = sum[SAMPLE_BITS-1:0];
    end
    return result;
  endfunction

  function automatic bit zero_set(input logic [TAP_SET_BITS-1:0] taps);
    return taps[OFFSET_FIELD + OFFSET_BITS - 1:0] == '0;
  endfunction

  // Random stimulus, independent of the simulator's seed
  class stimulus;
    logic [63:0] state = 64'h6a09_e667_f3bc_c909;

    function void seed(input string name, input longint value);
      state ^= 64'(value) * 64'h9e37_79b9_7f4a_7c15;
      foreach (name[index]) state = state * 64'd131 + 64'(name[index]);
      if (state == '0) state = 64'd1;
    endfunction

    function logic [63:0] bits();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(input int limit);
      return int'(bits() % 64'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(1000) < percent * 10;
    endfunction

    // Draw near-Gaussian samples, or full-range ones with some at full scale
    function logic [SAMPLE_BITS-1:0] sample(input bit wide);
      int value;
      if (wide) begin
        if (below(4) == 0) return below(2) == 1 ? 8'sd127 : -8'sd128;
        value = range(-128, 127);
      end else begin
        value = 0;
        for (int part = 0; part < 4; part++) value += range(-32, 31);
      end
      return value[SAMPLE_BITS-1:0];
    endfunction

    function logic [WINDOW_BITS-1:0] window(input bit wide);
      logic [WINDOW_BITS-1:0] result;
      for (int index = 0; index < WINDOW_BITS / SAMPLE_BITS; index++)
        result[SAMPLE_BITS * index +: SAMPLE_BITS] = sample(wide);
      return result;
    endfunction

    // Keep every tap non-zero, so that each sample of the window reaches the output. Wide sets span the
    // whole tap and offset range, because taps near unity leave the upper Booth digits small.
    function logic [TAP_SET_BITS-1:0] tap_set(input bit wide);
      logic [TAP_SET_BITS-1:0] taps;
      int value;
      taps = {bits(), bits()};
      for (int index = 0; index < 2 * TAPS_PER_PATH; index++) begin
        if (wide) value = below(4) == 0 ? (below(2) == 1 ? 511 : -512) : range(-512, 511);
        else value = index == 0 ? range(160, 320) : range(-96, 96);
        if (value == 0) value = 23;
        taps[TAP_BITS * index +: TAP_BITS] = value[TAP_BITS-1:0];
      end
      if (wide) value = below(4) == 0 ? (below(2) == 1 ? 2047 : -2048) : range(-2048, 2047);
      else value = range(-160, 160);
      taps[OFFSET_FIELD +: OFFSET_BITS] = value[OFFSET_BITS-1:0];
      return taps;
    endfunction

    // Draw a set as the top's bench writes one for traffic, which keeps the taps after the first and the
    // offset within -64 to 63
    function logic [TAP_SET_BITS-1:0] block_set();
      logic [TAP_SET_BITS-1:0] taps;
      int value;
      taps = {bits(), bits()};
      for (int index = 0; index < 2 * TAPS_PER_PATH; index++) begin
        value = index == 0 ? range(128, 320) : range(-64, 63);
        if (value == 0) value = 17;
        taps[TAP_BITS * index +: TAP_BITS] = value[TAP_BITS-1:0];
      end
      value = range(-64, 63);
      taps[OFFSET_FIELD +: OFFSET_BITS] = value[OFFSET_BITS-1:0];
      return taps;
    endfunction
  endclass

  stimulus draw = new();

  // Step the lane on each edge, with the inputs from before it
  // The lane samples rst_n into a register, so it is in reset on the edges that follow an edge with
  // rst_n low. An output depends on the window taken LATENCY edges earlier and the set active after it.
  function automatic void step_lane();
    int here;
    int source;
    here = slot(cycle);
    source = slot(cycle - LATENCY);
    in_reset = reset_known && !reset_sampled;
    if (!reset_known) begin
      expect_known = 1'b0;
      set_known[here] = 1'b0;
    end else if (in_reset) begin
      if (!in_reset_before) resets++;
      since_reset = 0;
      reset_edges++;
      expect_known = 1'b1;
      expect_dac = '0;
      expect_valid = 1'b0;
      valid_pipe = '0;
      shadow = '0;
      active = '0;
      switch_pending = 1'b0;
      set_known[here] = 1'b1;
      set_used[here] = '0;
    end else begin
      since_reset++;
      expect_known = set_known[source];
      expect_dac = filtered(window_taken[source], set_used[source]);
      expect_valid = valid_pipe[LATENCY-1];
      valid_pipe = {valid_pipe[LATENCY-2:0], win_valid_i};
      if (switch_pending) begin
        active = shadow;
        switches++;
      end
      if (tap_load_i) shadow = tap_i;
      switch_pending = tap_switch_i;
      set_known[here] = set_known[slot(cycle - 1)];
      set_used[here] = active;
    end
    in_reset_before = in_reset;
    window_taken[here] = win_i;
    reset_sampled = rst_n;
    reset_known = 1'b1;
  endfunction

  function automatic string lane_state();
    if (in_reset) return "in reset";
    if (since_reset <= 2 * LATENCY) return $sformatf("%0d edges after the reset", since_reset);
    return zero_set(active) ? "with the cleared set" : "in traffic";
  endfunction

  // Check both outputs on every edge
  function automatic void check_outputs();
    if (expect_known) begin
      check(dac_valid_o == expect_valid, $sformatf("dac_valid_o is %0b %s, expected %0b", dac_valid_o, lane_state(),
                                                   expect_valid));
      check(dac_o == expect_dac, $sformatf("dac_o is %08h %s, expected %08h", dac_o, lane_state(), expect_dac));
    end
    if (due_edge.size() > 0) begin
      check(due_edge[0] >= cycle, $sformatf("vector output due at cycle %0d was not checked", due_edge[0]));
      if (due_edge[0] == cycle) begin
        file_checks++;
        check(dac_valid_o && dac_o == due_dac[0],
              $sformatf("dac_o is %08h valid %0b, the reference model's vector gives %08h", dac_o, dac_valid_o, due_dac[0]));
        void'(due_edge.pop_front());
        void'(due_dac.pop_front());
      end
    end
  endfunction

  // Drive random windows, and keep tap_i moving while no load takes it
  function automatic void drive_stream();
    if (stream != STREAM_RANDOM) return;
    win_i = draw.window(extreme);
    win_valid_i = draw.chance(valid_percent);
    if (!tap_load_i) tap_i = {draw.bits(), draw.bits()};
  endfunction

  // Bench engine, a quarter period after every edge
  initial begin
    foreach (set_known[index]) begin
      set_known[index] = 1'b0;
      set_used[index] = '0;
      window_taken[index] = '0;
    end
    forever begin
      @(posedge clk_fast);
      cycle++;
      step_lane();
      #(period_ns / 4.0);
      if (!failed) begin
        check_outputs();
        drive_stream();
        if (cycle > cycle_limit) fail($sformatf("watchdog, run still going after %0d cycles", cycle_limit));
      end
      -> tick;
    end
  end

  // Drive the inputs of the next edge after each check

  task automatic next_edge(input int count = 1);
    repeat (count) @(tick);
  endtask

  task automatic strobe();
    tap_switch_i = 1'b1;
    next_edge();
    tap_switch_i = 1'b0;
  endtask

  // Load a set over some edges, the last of which carries it
  task automatic load_set(input logic [TAP_SET_BITS-1:0] taps, input int edges = LOAD_EDGES);
    tap_load_i = 1'b1;
    for (int index = 1; index <= edges; index++) begin
      tap_i = index == edges ? taps : draw.tap_set(1'b1);
      next_edge();
    end
    tap_load_i = 1'b0;
  endtask

  task automatic load_and_switch(input logic [TAP_SET_BITS-1:0] taps, input int edges = LOAD_EDGES);
    load_set(taps, edges);
    next_edge(draw.range(0, 3));
    strobe();
    next_edge();
  endtask

  // Hold rst_n low for the given number of edges
  task automatic reset_lane(input int edges);
    $display("  reset held %0d edges from edge %0d", edges, cycle + 1);
    rst_n = 1'b0;
    next_edge(edges);
    rst_n = 1'b1;
  endtask

  // Drive one window of a vector stream and expect its output from the vector file
  task automatic vector_window(input logic [WINDOW_BITS-1:0] window, input logic [DAC_BITS-1:0] expected);
    win_i = window;
    win_valid_i = 1'b1;
    due_edge.push_back(cycle + 1 + LATENCY);
    due_dac.push_back(expected);
  endtask

  task automatic gap_window();
    win_i = draw.window(1'b1);
    win_valid_i = 1'b0;
  endtask

  // Power-up reset, with loads and switches that the reset must discard
  task automatic power_up();
    $display("phase: power-up reset, loads and switches inside it");
    rst_n = 1'b0;
    stream = STREAM_RANDOM;
    valid_percent = 60;
    next_edge(2);
    load_set(draw.tap_set(1'b1), 2);
    strobe();
    next_edge();
    load_set(draw.tap_set(1'b0), 1);
    next_edge(POWER_UP_EDGES - 7);

    // Release with a load and a strobe on the first edge that sees rst_n high
    rst_n = 1'b1;
    tap_load_i = 1'b1;
    tap_i = draw.tap_set(1'b1);
    tap_switch_i = 1'b1;
    next_edge();
    tap_load_i = 1'b0;
    tap_switch_i = 1'b0;
    check(reset_edges == POWER_UP_EDGES, $sformatf("%0d reset edges at power-up, expected %0d", reset_edges,
                                                   POWER_UP_EDGES));

    $display("phase: first outputs after release, cleared set");
    valid_percent = 100;
    next_edge(LATENCY + 6);
    valid_percent = 50;
    next_edge(8);
    $display("phase: switch with no load since the reset");
    strobe();
    next_edge(LATENCY + 4);
  endtask

  // Vectors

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

  task automatic read_cases();
    foreach (case_taps[index]) case_taps[index] = '0;
    foreach (case_in[index]) case_in[index] = '0;
    foreach (case_out[index]) case_out[index] = '0;
    $readmemh("tests/cases/lane_taps.hex", case_taps);
    $readmemh("tests/cases/lane_in.hex", case_in);
    $readmemh("tests/cases/lane_out.hex", case_out);
    check(case_taps[CASE_SETS - 1] != '0 && case_taps[CASE_SETS] == '0, "lane_taps.hex is missing or has the wrong length");
    check(case_in[CASE_SETS * CASE_WINDOWS - 1] != '0 && case_in[CASE_SETS * CASE_WINDOWS] == '0,
          "lane_in.hex is missing or has the wrong length");
    check(case_out[CASE_SETS * CASE_WINDOWS] == '0, "lane_out.hex has the wrong length");
  endtask

  // Lane l of the block's vectors takes the windows of tributary l / 2 and half l % 2 of its tap word
  function automatic logic [TAP_SET_BITS-1:0] vector_set(input int lane);
    return vector_taps[lane / 2][TAP_SET_BITS * (lane % 2) +: TAP_SET_BITS];
  endfunction

  function automatic logic [WINDOW_BITS-1:0] vector_window_of(input int lane, input int index);
    return vector_in[index / 2][WORD_BITS * (lane / 2) + WINDOW_BITS * (index % 2) +: WINDOW_BITS];
  endfunction

  function automatic logic [DAC_BITS-1:0] vector_output(input int lane, input int index);
    return vector_out[index / 2][DAC_BITS * (LANES * (index % 2) + lane) +: DAC_BITS];
  endfunction

  // Runs

  task automatic run_workload();
    longint first_due;
    longint last_due;
    longint taken_edge;
    longint valid_cycles;
    longint measured_cycles;
    int latency;
    int worst;
    int best;
    real start_ns;
    real end_ns;

    power_up();
    read_vectors();

    $display("phase: latency of single windows with the set of lane 0");
    load_and_switch(vector_set(0));
    stream = STREAM_MANUAL;
    worst = 0;
    best = 1000;
    for (int marker = 0; marker < 8; marker++) begin
      gap_window();
      next_edge(LATENCY + draw.range(1, 4));
      check(!dac_valid_o, "dac_valid_o is high with no valid window in flight");
      vector_window(vector_window_of(0, marker), vector_output(0, marker));
      taken_edge = cycle + 1;
      next_edge();
      gap_window();
      while (!dac_valid_o && cycle < taken_edge + 16) begin
        next_edge();
        gap_window();
      end
      latency = int'(cycle - taken_edge);
      check(dac_valid_o, $sformatf("no dac_valid_o after the window taken at edge %0d", taken_edge));
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    $display("  latency %0d to %0d cycles over 8 single windows", best, worst);

    // Load each next set in mid-block and switch it with the last window of the block, so that the next
    // block's first window is the first one filtered with it. tap_i holds between loads, as the top's tap
    // read register holds its word.
    $display("phase: all eight lanes' vector sets at full rate, %0d windows each", VECTOR_WINDOWS);
    tap_i = vector_set(0);
    first_due = cycle + 1 + LATENCY;
    valid_cycles = 0;
    measured_cycles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  set of lane %0d from edge %0d", lane, cycle + 1);
      for (int index = 0; index < VECTOR_WINDOWS; index++) begin
        vector_window(vector_window_of(lane, index), vector_output(lane, index));
        tap_load_i = lane < LANES - 1 && index >= 100 && index < 100 + LOAD_EDGES;
        if (tap_load_i) tap_i = vector_set(lane + 1);
        tap_switch_i = lane < LANES - 1 && index == VECTOR_WINDOWS - 1;
        next_edge();
        if (cycle >= first_due) begin
          measured_cycles++;
          valid_cycles += dac_valid_o;
        end
      end
    end
    tap_load_i = 1'b0;
    tap_switch_i = 1'b0;
    last_due = due_edge[$];
    while (cycle < last_due) begin
      gap_window();
      next_edge();
      measured_cycles++;
      valid_cycles += dac_valid_o;
    end
    $display("  %0d valid output cycles in %0d cycles, %0d vector outputs compared", valid_cycles, measured_cycles, file_checks);
    check(valid_cycles == measured_cycles && measured_cycles == LANES * VECTOR_WINDOWS,
          "the lane did not give one output per cycle at full rate");

    // Measure full load on random windows, not on the vectors. The vectors hold every sample at a constant
    // for 60 of their 320 words, which leaves win_i still for nearly a fifth of the run, while the top's workload
    // draws each window afresh and never loads or switches a set.
    $display("phase: full load as the block gives it, %0d random windows with a traffic set and tap_i held",
             MEASURED_WINDOWS);
    load_and_switch(draw.block_set());
    first_due = cycle + 1 + LATENCY;
    valid_cycles = 0;
    measured_cycles = 0;
    while (measured_cycles < MEASURED_WINDOWS) begin
      win_i = draw.window(1'b0);
      win_valid_i = 1'b1;
      next_edge();
      if (cycle == first_due) start_ns = $realtime;
      if (cycle >= first_due) begin
        measured_cycles++;
        valid_cycles += dac_valid_o;
      end
    end
    end_ns = $realtime;
    $display("  %0d valid output cycles in %0d measured cycles", valid_cycles, measured_cycles);
    check(valid_cycles == measured_cycles, "the lane did not give one output per cycle on random windows");

    stream = STREAM_RANDOM;
    valid_percent = 100;
    next_edge(LATENCY + 4);

    $display("FIGURE samples_per_cycle %0d", LANE_OUTPUTS * valid_cycles / measured_cycles);
    $display("FIGURE latency_cycles %0d", worst);
    $display("FIGURE latency_spread_cycles %0d", worst - best);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
  endtask

  // Inputs still and then the clock stopped, as the lane sees a squelched top once its gate closes
  task automatic run_idle();
    logic [DAC_BITS-1:0] held;
    real start_ns;

    power_up();
    read_vectors();
    $display("phase: traffic with the set of lane 0");
    load_and_switch(vector_set(0));
    stream = STREAM_MANUAL;
    tap_i = vector_set(0);
    for (int index = 0; index < 128; index++) begin
      vector_window(vector_window_of(0, index), vector_output(0, index));
      next_edge();
    end

    $display("phase: inputs still for %0d cycles, the last window held with its valid bit low", DRAIN_EDGES);
    win_valid_i = 1'b0;
    stream = STREAM_STILL;
    next_edge(LATENCY + 1);
    held = dac_o;
    check(held == filtered(win_i, vector_set(0)), "the held window does not give its own output");
    for (int index = 0; index < DRAIN_EDGES; index++) begin
      next_edge();
      check(dac_o == held && !dac_valid_o, $sformatf("dac_o moved to %08h valid %0b with the inputs still", dac_o, dac_valid_o));
    end

    $display("phase: clock stopped for %0d cycles", IDLE_EDGES);
    @(negedge clk_fast);
    clock_running = 1'b0;
    start_ns = $realtime;
    #(IDLE_EDGES * period_ns);
    check(dac_o == held && !dac_valid_o, $sformatf("dac_o moved to %08h valid %0b with the clock stopped", dac_o, dac_valid_o));
    $display("FIGURE idle_start_ns %0d", longint'(start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    clock_running = 1'b1;
  endtask

  task automatic run_reset();
    int hold;
    power_up();

    $display("phase: shortest reset in full-rate traffic");
    extreme = 1'b1;
    valid_percent = 100;
    load_and_switch(draw.tap_set(1'b1));
    next_edge(20);
    reset_lane(MIN_RESET_EDGES);
    next_edge(LATENCY + 6);
    $display("phase: switch with no load since the reset");
    strobe();
    next_edge(LATENCY + 6);
    $display("phase: load and switch after the reset");
    load_and_switch(draw.tap_set(1'b0));
    next_edge(12);

    $display("phase: reset across a load and a switch");
    tap_load_i = 1'b1;
    tap_i = draw.tap_set(1'b1);
    next_edge();
    tap_switch_i = 1'b1;
    rst_n = 1'b0;
    next_edge();
    tap_switch_i = 1'b0;
    next_edge(2);
    tap_load_i = 1'b0;
    next_edge(MIN_RESET_EDGES - 3);
    rst_n = 1'b1;
    next_edge(LATENCY + 6);

    $display("phase: loads and switches on the edges around the release");
    load_and_switch(draw.tap_set(1'b1));
    next_edge(8);
    rst_n = 1'b0;
    next_edge(MIN_RESET_EDGES - 1);
    tap_load_i = 1'b1;
    tap_i = draw.tap_set(1'b1);
    next_edge();
    rst_n = 1'b1;
    tap_i = draw.tap_set(1'b1);
    next_edge();
    tap_i = draw.tap_set(1'b1);
    tap_switch_i = 1'b1;
    next_edge();
    tap_load_i = 1'b0;
    tap_switch_i = 1'b0;
    next_edge();
    strobe();
    next_edge(LATENCY + 6);

    $display("phase: resets one to three edges apart");
    for (int gap = 1; gap <= 3; gap++) begin
      load_and_switch(draw.tap_set(1'b1));
      reset_lane(MIN_RESET_EDGES);
      next_edge(gap);
      reset_lane(MIN_RESET_EDGES + gap);
      next_edge(LATENCY + 3);
    end

    $display("phase: resets at random points, some with the valid bit low");
    for (int round = 0; round < 16; round++) begin
      valid_percent = round % 4 == 3 ? 0 : round % 4 == 2 ? 50 : 100;
      load_and_switch(draw.tap_set(draw.chance(50)), draw.range(1, LOAD_EDGES));
      next_edge(draw.range(0, 7));
      hold = round % 3 == 0 ? MIN_RESET_EDGES : draw.range(MIN_RESET_EDGES, 3 * MIN_RESET_EDGES);
      reset_lane(hold);
      next_edge(draw.range(LATENCY, 2 * LATENCY + 4));
    end
    valid_percent = 100;
    load_and_switch(draw.tap_set(1'b0));
    next_edge(12);
  endtask

  task automatic run_taps();
    logic [TAP_SET_BITS-1:0] taps;
    power_up();
    valid_percent = 100;

    $display("phase: load and switch, tap_i moving on every edge without a load");
    load_and_switch(draw.tap_set(1'b0));
    next_edge(10);

    $display("phase: a load alone changes no output");
    load_set(draw.tap_set(1'b1));
    next_edge(30);
    strobe();
    next_edge(10);

    $display("phase: a second switch with no load changes nothing");
    strobe();
    next_edge(10);

    $display("phase: two loads before a switch, the later one wins");
    load_set(draw.tap_set(1'b1), 2);
    next_edge(3);
    load_set(draw.tap_set(1'b1), 3);
    strobe();
    next_edge(10);

    $display("phase: a load on the strobe's edge");
    tap_load_i = 1'b1;
    tap_i = draw.tap_set(1'b1);
    tap_switch_i = 1'b1;
    next_edge();
    tap_load_i = 1'b0;
    tap_switch_i = 1'b0;
    next_edge(10);

    $display("phase: reserved bits and the all-zero set");
    taps = draw.tap_set(1'b0);
    taps[TAP_SET_BITS-1:OFFSET_FIELD + OFFSET_BITS] = '1;
    load_and_switch(taps);
    next_edge(10);
    load_and_switch({{(TAP_SET_BITS - OFFSET_FIELD - OFFSET_BITS){1'b1}}, {(OFFSET_FIELD + OFFSET_BITS){1'b0}}});
    next_edge(10);

    $display("phase: 60 random loads and switches, wide and service sets");
    for (int round = 0; round < 60; round++) begin
      extreme = draw.chance(50);
      valid_percent = draw.chance(20) ? 40 : 100;
      load_set(draw.tap_set(draw.chance(50)), draw.range(1, LOAD_EDGES));
      next_edge(draw.range(0, 4));
      if (draw.chance(80)) strobe();
      next_edge(draw.range(1, 6));
    end
    next_edge(10);
  endtask

  // The reference model's lane vectors: one block of windows per set, with gaps of invalid windows
  task automatic run_cases();
    int index;
    power_up();
    read_cases();
    stream = STREAM_MANUAL;
    $display("phase: %0d tap sets of the lane vectors, %0d windows each", CASE_SETS, CASE_WINDOWS);
    tap_load_i = 1'b1;
    tap_i = case_taps[0];
    gap_window();
    next_edge();
    tap_load_i = 1'b0;
    tap_switch_i = 1'b1;
    next_edge();
    tap_switch_i = 1'b0;
    for (int set = 0; set < CASE_SETS; set++) begin
      for (int window = 0; window < CASE_WINDOWS; window++) begin
        index = set * CASE_WINDOWS + window;
        vector_window(case_in[index], case_out[index]);
        tap_load_i = set < CASE_SETS - 1 && window == 4;
        tap_i = tap_load_i ? case_taps[set + 1] : draw.tap_set(1'b1);
        tap_switch_i = set < CASE_SETS - 1 && window == CASE_WINDOWS - 1 && set % 2 == 0;
        next_edge();
        tap_load_i = 1'b0;
        tap_switch_i = 1'b0;

        // Put invalid windows between some of the windows, and the odd sets' strobe on the last of them
        if (set % 2 == 1 || draw.chance(20)) begin
          repeat (draw.range(1, 3)) begin
            gap_window();
            next_edge();
          end
          if (set % 2 == 1 && set < CASE_SETS - 1 && window == CASE_WINDOWS - 1) begin
            gap_window();
            strobe();
          end
        end
      end
    end
    while (due_edge.size() > 0) begin
      gap_window();
      next_edge();
    end
    $display("  %0d vector outputs compared", file_checks);
    check(file_checks == CASE_SETS * CASE_WINDOWS, "not every lane vector was compared");
  endtask

  // Everything at random: valid density, loads, switches and resets
  task automatic run_random(input int edges);
    int load_left;
    int hold_left;
    logic [TAP_SET_BITS-1:0] taps;
    power_up();
    load_left = 0;
    hold_left = 0;
    taps = '0;
    $display("phase: %0d edges of random traffic, loads, switches and resets", edges);
    for (int index = 0; index < edges; index++) begin
      if (index % 128 == 0) begin
        valid_percent = draw.chance(15) ? 0 : draw.chance(50) ? 100 : draw.range(20, 90);
        extreme = draw.chance(50);
      end

      // Reset
      if (hold_left == 0 && draw.chance(1)) begin
        hold_left = draw.range(MIN_RESET_EDGES, 3 * MIN_RESET_EDGES);
        $display("  reset held %0d edges from edge %0d", hold_left, cycle + 1);
      end
      rst_n = hold_left == 0;
      if (hold_left > 0) hold_left--;

      // Load and switch, never on the edge after a strobe
      if (tap_switch_i) begin
        tap_switch_i = 1'b0;
        tap_load_i = 1'b0;
      end else begin
        if (load_left == 0 && draw.chance(4)) begin
          load_left = draw.range(1, LOAD_EDGES);
          taps = draw.tap_set(draw.chance(40));
        end
        tap_load_i = load_left > 0;
        if (load_left > 0) begin
          tap_i = load_left == 1 ? taps : draw.tap_set(1'b1);
          load_left--;
        end
        tap_switch_i = draw.chance(4);
      end
      next_edge();
    end
    rst_n = 1'b1;
    tap_load_i = 1'b0;
    tap_switch_i = 1'b0;
    next_edge(2);
    valid_percent = 100;
    load_and_switch(draw.tap_set(1'b1));
    next_edge(12);
  endtask

  // Run selection

  initial begin
    longint seed;
    seed = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    draw.seed(test_name, seed);
    $display("txeq_lane_tb: test %s, seed %0d, clk_fast period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "reset": run_reset();
      "taps": run_taps();
      "cases": run_cases();
      "random": run_random(4000);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check(due_edge.size() == 0, "vector outputs left unchecked at the end");
    if (!failed) begin
      $display("%0d checks over %0d cycles, %0d vector outputs, %0d reset edges in %0d resets, %0d switches", checks,
               cycle, file_checks, reset_edges, resets, switches);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
