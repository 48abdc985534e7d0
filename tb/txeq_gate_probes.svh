// Branch clock gate probes

package txeq_gate_probe_pkg;

  typedef enum bit [1:0] {NO, YES, MAYBE} answer_t;

  typedef enum int {CONTROL, CONTROL_HALF, PACKET, TAP, LANE, GEAR, OUTPUT, INPUT, CAPTURE} branch_t;

  localparam int SINGLE_GATES = 3;
  localparam int GATES = SINGLE_GATES + 6 * 4;

  // Edges seen by each gate's probe, and how many probes took each gate
  int    edges [GATES] = '{default: 0};
  int    found [GATES] = '{default: 0};
  string unknown [$];

  function automatic branch_t branch_of(input int gate);
    return gate < SINGLE_GATES ? branch_t'(gate) : branch_t'(TAP + (gate - SINGLE_GATES) / 4);
  endfunction

  function automatic string gate_name(input int gate);
    string tributaries [4] = '{"xi", "xq", "yi", "yq"};
    case (branch_of(gate))
      CONTROL: return "control";
      CONTROL_HALF: return "control_half";
      PACKET: return "packet";
      TAP: return {"tap_", tributaries[(gate - SINGLE_GATES) % 4]};
      LANE: return {"lane_", tributaries[(gate - SINGLE_GATES) % 4]};
      GEAR: return {"gear_", tributaries[(gate - SINGLE_GATES) % 4]};
      OUTPUT: return {"output_", tributaries[(gate - SINGLE_GATES) % 4]};
      INPUT: return {"input_", tributaries[(gate - SINGLE_GATES) % 4]};
      default: return {"capture_", tributaries[(gate - SINGLE_GATES) % 4]};
    endcase
  endfunction

  // Find the gate whose instance name appears in an ICG cell's path
  function automatic int gate_of(input string path);
    string key;
    for (int gate = 0; gate < GATES; gate++) begin
      key = {"u_gate_", gate_name(gate), "."};
      for (int start = 0; start + key.len() <= path.len(); start++)
        if (path.substr(start, start + key.len() - 1) == key) return gate;
    end
    return -1;
  endfunction

endpackage

// Count the edges that one branch gate passes
module txeq_gate_probe (
  input wire GCLK
);

  import txeq_gate_probe_pkg::*;

  int gate = -1;

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0) found[gate]++;
    else unknown.push_back($sformatf("%m"));
  end

  always @(posedge GCLK) if (gate >= 0) edges[gate]++;

endmodule

// Check every gate against the bench's model of the block, a quarter period after each clk_fast edge
module txeq_gate_check;

  import txeq_pkg::*;
  import txeq_gate_probe_pkg::*;

  // Work windows in clk_fast edges after the edge that takes the command. The gate enable register and the
  // ICG latch delay the first edge by two, and a load keeps the lanes running one edge past Q2.
  localparam int WORK_FIRST_EDGE = 2;
  localparam int LOAD_WORK_LAST_EDGE = 13;
  localparam int SWITCH_WORK_LAST_EDGE = 5;
  localparam int CAPTURE_WORK_LAST_EDGE = 9;

  // Edges of the half-rate reset that the input and capture enables may still follow
  localparam int HALF_RESET_LOOKBACK = 4;

  // Cycles that the idle run watches after each drain and after unsquelch
  localparam int WATCH_CYCLES = 200;

  typedef struct {
    longint first;
    longint last;
    bit     certain;
  } work_t;

  int          seen [GATES] = '{default: 0};
  longint      still_checks [GATES] = '{default: 0};
  longint      running_checks [GATES] = '{default: 0};
  longint      work_edges [GATES] = '{default: 0};
  bit          checking = 1'b0;
  longint      packets_seen = 0;
  logic [31:0] next_header = '0;
  work_t       lane_work = '{-1, -1, 1'b1};
  work_t       capture_work = '{-1, -1, 1'b1};

  function automatic answer_t bench_answer(input int value);
    return answer_t'(value[1:0]);
  endfunction

  function automatic answer_t either(input answer_t first, input answer_t second);
    if (first == YES || second == YES) return YES;
    if (first == NO && second == NO) return NO;
    return MAYBE;
  endfunction

  // A quarter-rate reset cancels the work, so a window that saw one only allows edges
  function automatic answer_t working(input work_t work, input longint edge_index);
    if (edge_index < work.first || edge_index > work.last) return NO;
    return work.certain ? YES : MAYBE;
  endfunction

  function automatic void add_work(inout work_t work, input longint edge_index, input int last_edge);
    if (edge_index + WORK_FIRST_EDGE > work.last + 1) begin
      work.first = edge_index + WORK_FIRST_EDGE;
      work.certain = 1'b1;
    end
    work.last = edge_index + last_edge;
  endfunction

  // Half-rate reset over the edges that reach the input and capture enables
  function automatic answer_t half_reset(input longint edge_index);
    bit all_no;
    bit all_yes;
    answer_t state;
    all_no = 1'b1;
    all_yes = 1'b1;
    for (longint index = edge_index - HALF_RESET_LOOKBACK; index <= edge_index; index++) begin
      state = bench_answer(int'(txeq_tb.half_in_reset[txeq_tb.slot(index)]));
      if (state != NO) all_no = 1'b0;
      if (state != YES) all_yes = 1'b0;
    end
    return all_no ? NO : all_yes ? YES : MAYBE;
  endfunction

  // Whether the gate passes this edge. Squelch, the drain and the fast reset come from the bench's own
  // gate model, the one that decides whether the input stage takes a word.
  function automatic answer_t passes(input int gate, input longint edge_index);
    answer_t data_path;
    data_path = bench_answer(int'(txeq_tb.gate_open[txeq_tb.slot(edge_index)]));
    case (branch_of(gate))
      CONTROL: return YES;
      CONTROL_HALF: return answer_t'(txeq_tb.is_half_edge(edge_index));
      PACKET, TAP: return answer_t'(txeq_tb.is_qtr_edge(edge_index));
      LANE: return either(data_path, working(lane_work, edge_index));
      GEAR, OUTPUT: return data_path;
      INPUT: return txeq_tb.is_half_edge(edge_index) ? either(data_path, half_reset(edge_index)) : NO;
      default:
        return txeq_tb.is_half_edge(edge_index)
             ? either(either(data_path, half_reset(edge_index)), working(capture_work, edge_index))
             : NO;
    endcase
  endfunction

  // Open a work window for the command that the packet port took at this edge
  function automatic void note_command();
    logic [OPCODE_BITS-1:0] opcode;
    longint edge_index;
    edge_index = txeq_tb.cycle;
    if (txeq_tb.packets_taken != packets_seen) begin
      opcode = next_header[31:28];
      if (opcode == OP_TAP_LOAD) add_work(lane_work, edge_index, LOAD_WORK_LAST_EDGE);
      if (opcode == OP_TAP_SWITCH) add_work(lane_work, edge_index, SWITCH_WORK_LAST_EDGE);
      if (opcode == OP_CAPTURE_ARM || opcode == OP_CAPTURE_FREEZE || opcode == OP_CAPTURE_READ)
        add_work(capture_work, edge_index, CAPTURE_WORK_LAST_EDGE);
    end
    packets_seen = txeq_tb.packets_taken;
    if (!txeq_tb.rst_qtr_n) begin
      lane_work.certain = 1'b0;
      capture_work.certain = 1'b0;
    end

    // Keep the header of the next command, which the port takes on a later clk_qtr edge
    next_header = txeq_tb.command_queue.size() > 0 ? txeq_tb.command_queue[0].header : '0;
  endfunction

  function automatic string still_reason(input int gate, input longint edge_index);
    branch_t branch;
    branch = branch_of(gate);
    if ((branch == CONTROL_HALF || branch == INPUT || branch == CAPTURE) && !txeq_tb.is_half_edge(edge_index))
      return $sformatf("gate %s passed edge %0d, which is no clk_half edge", gate_name(gate), edge_index);
    if ((branch == PACKET || branch == TAP) && !txeq_tb.is_qtr_edge(edge_index))
      return $sformatf("gate %s passed edge %0d, which is no clk_qtr edge", gate_name(gate), edge_index);
    if (txeq_tb.squelch_set_edge < 0)
      return $sformatf("gate %s passed edge %0d, with the branch idle since the power-up reset", gate_name(gate), edge_index);
    return $sformatf("gate %s passed edge %0d, %0d cycles after squelch, with the branch idle", gate_name(gate), edge_index,
                     edge_index - txeq_tb.squelch_set_edge);
  endfunction

  function automatic void check_edge();
    longint edge_index;
    int stepped;
    answer_t expected;
    edge_index = txeq_tb.cycle;

    // Leave scan mode, power-up and re-phasing out, with every gate open or the phase unknown
    checking = !txeq_tb.test_mode && !txeq_tb.on_scan_clock && txeq_tb.settled() && !txeq_tb.failed;
    for (int gate = 0; gate < GATES; gate++) begin
      stepped = edges[gate] - seen[gate];
      seen[gate] = edges[gate];
      if (!checking) continue;
      txeq_tb.check(stepped <= 1, $sformatf("gate %s passed %0d edges in one clk_fast cycle", gate_name(gate), stepped));
      expected = passes(gate, edge_index);
      if (expected == NO) begin
        still_checks[gate]++;
        txeq_tb.checks++;
        if (stepped != 0) txeq_tb.fail(still_reason(gate, edge_index));
      end else if (expected == YES) begin
        running_checks[gate]++;
        txeq_tb.check(stepped == 1, $sformatf("gate %s passed no edge at edge %0d, where its branch runs", gate_name(gate),
                                              edge_index));
      end
      if (working(lane_work, edge_index) != NO || working(capture_work, edge_index) != NO) work_edges[gate] += stepped;
    end
    note_command();
  endfunction

  always @(txeq_tb.tick) check_edge();

  // Check that every ICG cell of the top is one of the gates, once
  initial begin
    @(txeq_tb.tick);
    foreach (unknown[index]) txeq_tb.fail($sformatf("ICG cell %s is no known branch gate", unknown[index]));
    for (int gate = 0; gate < GATES; gate++)
      txeq_tb.check(found[gate] == 1, $sformatf("gate %s has %0d probes, expected 1", gate_name(gate), found[gate]));
    $display("gate probes: %0d branch gates found", GATES);
  end

  function automatic longint total(input longint counts [GATES], input branch_t branch);
    longint sum;
    sum = 0;
    for (int gate = 0; gate < GATES; gate++) if (branch_of(gate) == branch) sum += counts[gate];
    return sum;
  endfunction

  function automatic void check_each(input longint counts [GATES], input branch_t first, input branch_t last,
                                     input longint least, input string what);
    for (int gate = 0; gate < GATES; gate++)
      if (branch_of(gate) >= first && branch_of(gate) <= last)
        txeq_tb.check(counts[gate] >= least, $sformatf("gate %s: %0d %s, expected at least %0d", gate_name(gate),
                                                        counts[gate], what, least));
  endfunction

  function automatic void report(input string phase, input longint earlier [GATES], input longint later [GATES]);
    string text;
    branch_t branch;
    text = $sformatf("  %s, summed over the four gates of a branch:", phase);
    for (int index = LANE; index <= CAPTURE; index++) begin
      branch = branch_t'(index);
      text = {text, $sformatf(" %s %0d", branch.name().tolower(), total(later, branch) - total(earlier, branch))};
    end
    $display(text);
  endfunction

  task automatic check_drained();
    longint drained;
    longint still_before [GATES];
    longint still [GATES];
    drained = txeq_tb.squelch_set_edge + txeq_tb.DRAIN_LAST_EDGE + 1;
    $display("gate probes: data path gates must stay still from edge %0d, %0d edges after the squelch bit was set", drained,
             txeq_tb.DRAIN_LAST_EDGE + 1);
    txeq_tb.wait_until(drained);
    still_before = still_checks;
    txeq_tb.wait_cycles(WATCH_CYCLES);
    foreach (still[gate]) still[gate] = still_checks[gate] - still_before[gate];
    report("edges checked still", still_before, still_checks);
    check_each(still, LANE, CAPTURE, WATCH_CYCLES - 1, "edges checked still after the drain");
  endtask

  // Idle run: still after the drain, still for packets that are no work of a branch, running for the work of
  // the lane and capture branches, running for traffic after unsquelch, and still after a second squelch
  task automatic run_idle_gates();
    longint still_before [GATES];
    longint running_before [GATES];
    longint work_before [GATES];
    longint resumed [GATES];

    wait (txeq_tb.squelch_set_edge >= 0);
    check_drained();

    $display("gate probes: TAP_WRITE, TAP_READ, STATUS and NOP while squelched");
    still_before = still_checks;
    txeq_tb.tap_write(1, 10, txeq_tb.draw.store_word(1'b0));
    txeq_tb.command(OP_TAP_READ, 1, 10);
    txeq_tb.command(OP_STATUS);
    txeq_tb.command(OP_NOP);
    txeq_tb.wait_packets();
    report("edges checked still", still_before, still_checks);

    $display("gate probes: TAP_LOAD and TAP_SWITCH while squelched");
    work_before = work_edges;
    txeq_tb.write_set(10, 1'b0);
    txeq_tb.load_and_switch(10);
    report("edges passed for the work", work_before, work_edges);
    for (int gate = 0; gate < GATES; gate++)
      if (branch_of(gate) == LANE)
        txeq_tb.check(work_edges[gate] > work_before[gate], $sformatf("gate %s stayed still for a load and switch", gate_name(gate)));

    $display("gate probes: CAPTURE_ARM, CAPTURE_FREEZE and CAPTURE_READ while squelched");
    work_before = work_edges;
    txeq_tb.command(OP_CAPTURE_ARM);
    txeq_tb.wait_packets();
    txeq_tb.command(OP_CAPTURE_FREEZE);
    txeq_tb.wait_packets();
    txeq_tb.read_entries(0, 1);
    report("edges passed for the work", work_before, work_edges);
    for (int gate = 0; gate < GATES; gate++)
      if (branch_of(gate) == CAPTURE)
        txeq_tb.check(work_edges[gate] > work_before[gate], $sformatf("gate %s stayed still for capture commands", gate_name(gate)));

    $display("gate probes: unsquelch with words arriving");
    running_before = running_checks;
    txeq_tb.squelch(1'b0);
    txeq_tb.wait_cycles(WATCH_CYCLES);
    foreach (resumed[gate]) resumed[gate] = running_checks[gate] - running_before[gate];
    report("edges checked running", running_before, running_checks);
    check_each(resumed, LANE, CAPTURE, WATCH_CYCLES / 4, "edges checked running after unsquelch");

    $display("gate probes: squelch again");
    txeq_tb.squelch(1'b1);
    check_drained();
  endtask

  initial begin
    @(txeq_tb.tick);
    if (txeq_tb.test_name == "idle") run_idle_gates();
  end

endmodule

// Bind the probes to the ICG cell rather than name the gates by path. The mutant runs simulate the top flattened,
// where a gate keeps only its cell instance, so the path ends in u_gate_<branch>.u_icg in both forms.
bind ICGx2_ASAP7_75t_R txeq_gate_probe u_gate_probe (.GCLK(GCLK));
bind txeq_tb txeq_gate_check u_gate_check ();
