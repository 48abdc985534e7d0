// Malformed-packet count of release 1.1 into the STATUS word

module txeq_eco_status_merge (
  input  logic       header_n,
  input  logic       collect_n,
  input  logic       ready_n,
  input  logic       valid,
  input  logic       last,
  input  logic [3:0] opcode,
  input  logic [2:0] index_n,
  input  logic [5:0] count_n,
  input  logic [5:0] response_d,
  output logic [5:0] response_status_d
);

  // The routed registers give their inverted outputs, so the state, ready, index and count come in low-true.
  // The decode follows the packet port's own terms, so that it also agrees with it on state codes that
  // are not one-hot.
  logic accept;
  logic header;
  logic collect;
  logic known;
  logic last_index;
  logic command;
  logic [3:0] command_opcode;
  logic status;
  logic [5:0] count;

  assign accept = valid && !ready_n;
  assign header = !header_n;
  assign collect = !collect_n;
  assign known = opcode <= 4'd9;
  assign last_index = index_n == 3'b000;
  assign count = ~count_n;

  // Decode a STATUS command
  assign command = accept && (header && known && opcode != 4'd1 && last && opcode != 4'd0 && opcode != 4'd8
                              || collect && last_index && last);
  assign command_opcode = collect ? 4'd1 : opcode;
  assign status = command && command_opcode == 4'd9;

  // Merge the count into the response register's status bits, which read 0 in release 1.0
  assign response_status_d = response_d | ({6{status}} & count);

endmodule
