# txeq constraints of release 1.2's layout, the ECO on release 1.0's routed top

# Release 1.0's constraints, in the mode that the sourcing SDC sets
source [file join [file dirname [info script]] txeq.sdc]

## Packet port's handshake block

# Bound the quarter-rate reset's clk_fast registers at the packet port's registers
# The port takes a word, and advances a response, only through its handshake block, which reads the
# synchronizer's last stage, qtr_stage_q[1] and the port's clk_qtr reset register. A change that either
# clk_fast register launches on one of the three clk_fast edges before a clk_qtr edge never changes the
# block's output on that edge, because another form of the reset holds the block then: the synchronizer's
# stage is already in reset when qtr_stage_q[1] enters it, and the clk_qtr reset register still holds the
# block on the clk_qtr edge after either of them leaves it. A clk_fast launch would otherwise face one
# clk_fast period into the port's decode, which is sized for a clk_qtr period, so these paths are bounded by
# one clk_qtr period. make eco-block-check proves the block's output on every clk_qtr edge, with the design's
# clock generator and reset control and the resets held as the specification asks.
if {$top_mode ne "shift"} {
  set port_registers {}
  foreach cell [all_registers -cells] {
    if {[regexp {^u_packet_port[./]} [get_full_name $cell]]} {
      lappend port_registers $cell
    }
  }
  if {[llength $port_registers] == 0} {
    error "constraints: no register of the packet port found"
  }
  set_max_delay 4000 -from [concat $qtr_sync $qtr_stage] -to $port_registers
}
