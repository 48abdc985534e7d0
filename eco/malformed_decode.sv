// Malformed packet decode

bind txeq_packet_port txeq_decode_check decode_check (
  .clk_packet,
  .qtr_reset,
  .malformed(pkt_in_valid_i && pkt_in_ready_o
             && (state_q == STATE_HEADER
                 && (pkt_in_data_i[31:28] > OP_STATUS || (pkt_in_data_i[31:28] == OP_TAP_WRITE) == pkt_in_last_i)
                 || state_q == STATE_COLLECT && (word_index_q == 3'd7) != pkt_in_last_i)),
  .framing_error,
  .status_taken(pkt_in_valid_i && pkt_in_ready_o && state_q == STATE_HEADER && pkt_in_data_i[31:28] == OP_STATUS
                && pkt_in_last_i),
  .malformed_count_q,
  .long_write(pkt_in_valid_i && pkt_in_ready_o && state_q == STATE_COLLECT && word_index_q == 3'd7 && !pkt_in_last_i)
);
