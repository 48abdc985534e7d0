// Reset limit assumptions

// Hold the handshake block check's reset pins to the reset limit
// Appended in place of the check's last line, with LIMIT set. Pin b is not released within LIMIT clk_fast edges
// of pin c's assertion while pin a is asserted, at the release or, unless AT_ASSERTION is 0, at the assertion.
`ifndef AT_ASSERTION
`define AT_ASSERTION 1
`endif

  // Edges since each pin's last release and assertion
  logic [2:0] rise_age [3];
  logic [2:0] fall_age [3];
  logic [2:0] low_at_rise [3];
  logic [2:0] low_at_fall [3];

  for (genvar p = 0; p < 3; p++) begin : g_age
    initial begin
      rise_age[p] = 3'd7;
      fall_age[p] = 3'd7;
      low_at_rise[p] = 3'b000;
      low_at_fall[p] = 3'b000;
    end

    always @($global_clock) begin
      if (pins[p] && !pins_p[p]) begin
        rise_age[p] <= 3'd0;
        low_at_rise[p] <= ~pins | ~pins_p;
      end else if (fast_edge && rise_age[p] != 3'd7) rise_age[p] <= rise_age[p] + 3'd1;
      if (!pins[p] && pins_p[p]) begin
        fall_age[p] <= 3'd0;
        low_at_fall[p] <= ~pins | ~pins_p;
      end else if (fast_edge && fall_age[p] != 3'd7) fall_age[p] <= fall_age[p] + 3'd1;
    end
  end

  // Limit for each order of the three pins
  for (genvar a = 0; a < 3; a++) begin : g_a
    for (genvar b = 0; b < 3; b++) begin : g_b
      for (genvar c = 0; c < 3; c++) begin : g_c
        if (a != b && b != c && a != c) begin : g_limit
          always @(*) begin
            if (!first) begin
              if (pins[b] && !pins_p[b] && (!pins[a] || !pins_p[a]))
                assume (!((!pins[c] && pins_p[c]) || (!pins[c] && fall_age[c] <= `LIMIT)));
              if (!pins[c] && pins_p[c])
                assume (!(rise_age[b] <= `LIMIT && (low_at_rise[b][a] || `AT_ASSERTION && (!pins[a] || !pins_p[a]))));
              if (`AT_ASSERTION && pins[b] && !pins_p[b] && !pins[c] && fall_age[c] <= `LIMIT)
                assume (!low_at_fall[c][a]);
            end
          end
        end
      end
    end
  end

endmodule
