// Malformed packet decode check

module txeq_decode_check (
  input logic       clk_packet,
  input logic       qtr_reset,
  input logic       malformed,
  input logic       framing_error,
  input logic       status_taken,
  input logic [5:0] malformed_count_q,
  input logic       long_write
);

  // Start from a quarter-rate reset
  logic started = 1'b0;

  always_ff @(posedge clk_packet) started <= 1'b1;

  always_comb begin
    if (!started) assume (qtr_reset);
  end

  // Count as the port should
  logic [5:0] expected_count;

  always_ff @(posedge clk_packet) begin
    if (qtr_reset) expected_count <= '0;
    else if (malformed) expected_count <= expected_count + 6'(expected_count != '1);
    else if (status_taken) expected_count <= '0;
  end

  // Compare the decode and the count
  always_comb begin
    if (started) begin
      decode_matches: assert (malformed == framing_error);
      count_matches: assert (malformed_count_q == expected_count);
      status_alone: assert (!(malformed && status_taken));
    end
  end

  // Reach a long tap write and two counted packets read by a status
  always_comb begin
    if (started && !qtr_reset) begin
      long_write_found: cover (framing_error && long_write);
      two_counted: cover (status_taken && malformed_count_q == 6'd2);
    end
  end

endmodule
