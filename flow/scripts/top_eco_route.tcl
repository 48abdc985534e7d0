# Top ECO route

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set last_round $::env(ECO_ROUTE_ROUNDS)
# Start from the last round's database, or from the repair's when no round left one
set input eco_placed
for {set previous [expr {$round - 1}]} {$previous >= 1} {incr previous -1} {
  if {[file exists $::env(STAGE_DIR)/eco_round$previous.odb]} {
    set input eco_round$previous
    break
  }
}
if {$round > $last_round && !$::env(ECO_FULL_REROUTE)} {
  error "eco_route: round $round is past the last round, $last_round, and the full reroute is off"
}
read_db $::env(STAGE_DIR)/$input.odb
set block [ord::get_db_block]

# Find the signal nets that the ECO left without wires
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "eco_route: round $round of $last_round on $input.odb, [llength $open_nets] nets to route"

# Pass the database through when the repair is off or left every wire in place
if {!$::env(ECO_REPAIR) || ($round == 1 && $round <= $last_round && ![llength $open_nets])} {
  write_db $::env(STAGE_DIR)/eco.odb
  exit
}

# Route every net again with its guides, as the route stage does
proc full_reroute {reason} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_route: full reroute ($reason), $destroyed wires destroyed"
  set drc_report $::env(REPORT_DIR)/eco_drc_full.rpt
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco_route: full reroute left $violations router violations"
  if {$violations} {
    write_db $::env(STAGE_DIR)/eco_violations.odb
    error "eco_route: violations left after the full reroute, see $drc_report and eco_violations.odb"
  }
  check_antennas
  write_db $::env(STAGE_DIR)/eco.odb
  exit
}

# Leave the round's database to a full reroute in the next session
# The router is not run twice in one session.
proc request_full_reroute {reason} {
  puts "eco_route: $reason, the full reroute follows in the next session"
  write_db $::env(STAGE_DIR)/eco_round$::round.odb
  close [open $::env(STAGE_DIR)/eco_full_reroute w]
  exit
}

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
if {$round > $last_round} {
  full_reroute "after $last_round incremental rounds"
}
if {[file exists $::env(STAGE_DIR)/eco_full_reroute]} {
  full_reroute "requested by the round before"
}

# Route on the route stage's layers, for a bounded number of the router's iterations
# The router writes its violations after every iteration too, so that a run that stops early
# still leaves them (eco_drc_N.rpt-I).
set drc_report $::env(REPORT_DIR)/eco_drc_$round.rpt
file delete -force $drc_report {*}[glob -nocomplain $drc_report-*.rpt]
set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)} message]

# Collect the nets that the router names
# A pin without an access point (DRT-1231) stops the router. Its net is routed again in the next round.
set named [dict create]
if {$failed} {
  puts "eco_route: the router stopped: $message"
  foreach word [regexp -all -inline {[^\s'"()]+/[^\s'"()]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set named [[$iterm getNet] getName] 1
    }
  }
  # Take the nets of the last iteration's violations too, since a stop after the last iteration
  # (DRT-0206, an open net) names no pin in its message
  set iteration_reports [lsort -dictionary [glob -nocomplain $drc_report-*.rpt]]
  if {[llength $iteration_reports]} {
    set report [open [lindex $iteration_reports end]]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $report]] {
      dict set named $name 1
    }
    close $report
    puts "eco_route: [dict size $named] nets named by the message and by [file tail [lindex $iteration_reports end]]"
  }
  if {![dict size $named]} {
    if {!$::env(ECO_FULL_REROUTE)} {
      error "eco_route: the router stopped and named no pin of the design"
    }
    request_full_reroute "the router stopped in round $round and named no net"
  }
} else {
  if {![file exists $drc_report]} {
    error "eco_route: the router wrote no violation report"
  }
  set report [open $drc_report]
  set violations 0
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
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        dict set named $name 1
      }
    }
  }
  if {[llength $entry]} {
    puts "eco_route: [join $entry { | }]"
  }
  close $report
  puts "eco_route: round $round left $violations router violations"
  if {$violations == 0} {
    check_antennas
    write_db $::env(STAGE_DIR)/eco.odb
    exit
  }
}

# Stop after the last incremental round, or route every net again
if {$round >= $last_round} {
  if {!$::env(ECO_FULL_REROUTE)} {
    write_db $::env(STAGE_DIR)/eco_violations.odb
    error "eco_route: violations left after round $round, see $drc_report and eco_violations.odb"
  }
  request_full_reroute "violations left after round $round"
}

# Destroy the named nets' wires for the next round
set destroyed {}
foreach name [dict keys $named] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed $name
  }
}
if {![llength $destroyed]} {
  if {!$::env(ECO_FULL_REROUTE)} {
    write_db $::env(STAGE_DIR)/eco_violations.odb
    error "eco_route: the router named no signal net with wires to route again, see $drc_report"
  }
  request_full_reroute "the router named no net with wires in round $round"
}
puts "eco_route: [llength $destroyed] named nets routed again in round [expr {$round + 1}]: [lsort $destroyed]"
write_db $::env(STAGE_DIR)/eco_round$round.odb
