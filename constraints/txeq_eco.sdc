# txeq constraints of release 1.2's layout, the ECO on release 1.0's routed top

# Release 1.0's constraints, in the mode that the sourcing SDC sets
source [file join [file dirname [info script]] txeq.sdc]

## Packet port's handshake block

# Bound the quarter-rate reset's clk_fast registers through the packet port's handshake block
# The port takes a word, and advances a response, only through its handshake block, the ECO's four cells
# eco_handshake_gate_*, which read the synchronizer's last stage, qtr_stage_q[1] and the port's clk_qtr reset
# register. A change that either clk_fast register launches on one of the three clk_fast edges before a
# clk_qtr edge never changes the block's output on that edge, because another form of the reset holds the
# block then: the synchronizer's stage is already in reset when qtr_stage_q[1] enters it, and the clk_qtr
# reset register still holds the block on the clk_qtr edge after either of them leaves it. A clk_fast launch
# would otherwise face one clk_fast period into the port's decode and the tap store's write data, which are
# sized for a clk_qtr period, so the paths through the block to clk_qtr registers are bounded by one clk_qtr
# period. make eco-block-check proves the block's output on every clk_qtr edge, with the design's clock
# generator and reset control and the resets held as the specification asks. The paths that leave these
# registers by other cells keep their own constraints: into qtr_reset_q, the clock generator and the malformed
# count's own decode, and to the handshake pins.
if {$top_mode ne "shift"} {
  set block_outputs [get_pins -of_objects [get_cells {eco_handshake_gate_*}] -filter "direction == output"]
  if {[llength $block_outputs] != 4} {
    error "constraints: 4 outputs of the handshake block expected, [llength $block_outputs] found"
  }
  set_max_delay 4000 -from [concat $qtr_sync $qtr_stage] -through $block_outputs -to [get_clocks clk_qtr]
}
