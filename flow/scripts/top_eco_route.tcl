# Top ECO: detailed route of the nets that the repair freed

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_DIR)/eco_placed.odb
set block [ord::get_db_block]

# Pass the routed database through when the repair is off
if {!$::env(ECO_REPAIR)} {
  write_db $::env(STAGE_DIR)/eco.odb
  exit
}

# Route on the route stage's layers, for a bounded number of the router's iterations
# The router writes its violations after every iteration too, so that a run that stops early
# still leaves them (eco_drc.rpt-N).
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
set drc_report $::env(REPORT_DIR)/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
if {![file exists $drc_report]} {
  error "eco_route: the router wrote no violation report"
}

# Count the router's remaining violations and print each with its nets and place
set violations 0
set report [open $drc_report]
set entry {}
while {[gets $report line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr violations
    if {[llength $entry]} {
      puts "eco_route: [join $entry { | }]"
    }
    set entry [list $line]
  } elseif {$line ne ""} {
    lappend entry $line
  }
}
if {[llength $entry]} {
  puts "eco_route: [join $entry { | }]"
}
close $report
puts "eco_route: $violations router violations left"
if {$violations > 0} {
  write_db $::env(STAGE_DIR)/eco_violations.odb
  error "eco_route: $violations violations, see $drc_report and eco_violations.odb"
}
check_antennas
write_db $::env(STAGE_DIR)/eco.odb
