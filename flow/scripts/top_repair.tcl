# Top timing repair at one corner or in scan shift

source $::env(SCRIPTS_DIR)/top_timing.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1
if {$corner eq "shift"} {
  load_shift $::env(INPUT)
} else {
  load_corner $::env(INPUT) $corner
}
estimate_parasitics -placement
puts "repair: $::env(INPUT) at $corner before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and setup at SS, hold at the corner of the session
# The shift session repairs hold at SS and FF at once. The lanes' input pins are held to the cells'
# 320 ps slew limit, since the lane's views carry none.
if {$corner eq "SS"} {
  set_max_transition 320 [current_design]
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin 10
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_connect

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
if {$corner eq "shift"} {
  shift_figures $::env(OUTPUT)
} else {
  timing_figures $::env(OUTPUT) $corner
}
write_db $::env(STAGE_DIR)/$::env(OUTPUT).odb
