# Top global route and repair at one corner

source $::env(SCRIPTS_DIR)/top_timing.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
if {$corner eq "shift"} {
  load_shift $::env(INPUT)
} else {
  load_corner $::env(INPUT) $corner
}

# Route signals on M2 to M7, and the trunk and the upper levels of the trees on M6 and M7
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)

# Route, and count the overflow from the router's final table
# The route is kept even when congested, so that the overflow is reported before the stage fails.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/$::env(OUTPUT)_congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
  error "global route: no overflow total in the router's report"
}
puts "global route: overflow $overflow"

estimate_parasitics -global_routing
puts "global route: $::env(INPUT) at $corner before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair with the routed parasitics, rerouting only what changed
# Slew and setup are repaired at SS, hold at the corner of the session, and in scan shift at both.
# The lanes' input pins are held to the cells' 320 ps slew limit, since the lane's views carry none.
global_route -start_incremental
if {$corner eq "SS"} {
  set_max_transition 320 [current_design]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin 10
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/$::env(OUTPUT)_congestion_repair.rpt

estimate_parasitics -global_routing
if {$corner eq "shift"} {
  report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORT_DIR)/$::env(OUTPUT)_hold_shift.txt
  shift_figures $::env(OUTPUT)
} else {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 1 > $::env(REPORT_DIR)/$::env(OUTPUT)_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1 > $::env(REPORT_DIR)/$::env(OUTPUT)_hold_$corner.txt
  timing_figures $::env(OUTPUT) $corner
}
set summary [open $::env(REPORT_DIR)/$::env(OUTPUT)_$corner.txt a]
puts $summary [format "%-20s %8d" overflow $overflow]
close $summary

# Stop on overflow, keeping the database under another name for inspection
if {$overflow > 0} {
  write_db $::env(STAGE_DIR)/$::env(OUTPUT)_congested.odb
  error "global route: $overflow overflow left, see $::env(OUTPUT)_congested.odb"
}
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
