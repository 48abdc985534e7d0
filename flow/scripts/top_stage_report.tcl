# Top stage report at one corner

source $::env(SCRIPTS_DIR)/top_timing.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set ::clock_tree_built 1
load_corner $stage $corner

# Time the routed stage on its extracted wires, global route on its own estimates, the others on placement's
set spef $::env(STAGE_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "report: $stage at $corner on $spef"
} elseif {$stage eq "grt"} {
  set bottom $::env(MIN_ROUTING_LAYER)
  set top $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
  set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
  pin_access
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  puts "report: $stage at $corner on global route estimates"
} else {
  estimate_parasitics -placement
  puts "report: $stage at $corner on placement estimates"
}
report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/${stage}_setup_$corner.txt
report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_DIR)/${stage}_hold_$corner.txt
timing_figures $stage $corner
