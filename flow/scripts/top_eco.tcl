# Top ECO on the routed database: repair, legalization and global route
#
# The session times the top as scan shift does, with both corners loaded: scan_clk reaches every
# register through the root mux and every branch gate, and every port has the shift budget against
# the mean scan_clk arrival. Sign-off's shift mode holds test_mode and scan_en at 1. With a gate's
# test enable held at 1, OpenSTA passes no rising edge through the gate, so this session reads the
# shift constraints without their case analysis and leaves both pins free, as the flow's own
# constraints do. With no divided clock in the session, both corners can be loaded at once: hold is
# repaired at FF and slew at SS on the extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_DIR)/route.odb
read_corners
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(STAGE_DIR)/route.spef
}

# Read the shift constraints without their case analysis
# The clock is propagated from the start, so that the port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
set ::eco_case_analysis {}
rename ::set_case_analysis ::eco_set_case_analysis
proc ::set_case_analysis {value pins} {
  foreach pin [get_full_name $pins] {
    lappend ::eco_case_analysis $pin=$value
  }
}
set failed [catch {read_constraints $::env(ECO_SDC_FILE)} message]
rename ::set_case_analysis {}
rename ::eco_set_case_analysis ::set_case_analysis
if {$failed} {
  error "eco: $message"
}
if {[lsort $::eco_case_analysis] ne {scan_en=1 test_mode=1}} {
  error "eco: the shift constraints set case analysis on $::eco_case_analysis, not on scan_en and test_mode alone"
}
if {[llength [all_clocks]] != 1} {
  error "eco: the shift constraints define [llength [all_clocks]] clocks, not scan_clk alone"
}
set_wire_parasitics
set_block_dont_use

# Read the wires again, since the constraints set loads after the first reading
foreach corner {SS FF} {
  read_spef -corner $corner $::env(STAGE_DIR)/route.spef
}

# Check that no instance shares a name with a net
# A Verilog netlist can't declare both, and parasitics then miss the net.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "eco: instance [$inst getName] has the name of a net"
  }
}

puts "eco: before repair"
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format end -digits 1
}
report_check_types -max_slew -violators -digits 3

# Pass the routed database through when the repair is off
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair off, the routed database passes through"
  write_db $::env(STAGE_DIR)/eco_placed.odb
  exit
}

# Record each net's pins and each instance's cell before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

# Lock every placed cell, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and hold on the extracted wires
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Free the resized cells and legalize them with the new ones
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend changed_insts $inst
  } elseif {[dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Nets whose pins changed, or whose cells are new or resized
set touched [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}

# Nets to route again besides the touched ones
# With ECO_CLEAR_UM a distance, the signal nets with a pin on a cell that near a new or resized cell;
# with "all", every signal net but those of the ports and those with a non-default rule, and the
# clock nets keep their wires; with "every", every net, the clock nets too, as in the route stage.
# Every net keeps its guides. On the route of commit ae39028 the router broke the scan_clk port's
# net when it had to route it again among kept clock wires.
set neighbours [dict create]
if {$::env(ECO_CLEAR_UM) eq "every"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set neighbours [$net getName] 1
    }
  }
} elseif {$::env(ECO_CLEAR_UM) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]] \
          && [$net getNonDefaultRule] eq "NULL"} {
      dict set neighbours [$net getName] 1
    }
  }
} else {
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {round($::env(ECO_CLEAR_UM) * $dbu)}]
  set bin [expr {10 * $dbu}]
  set areas [dict create]
  foreach inst $changed_insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend areas $bx,$by $area
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![dict exists $areas $key]} {
      continue
    }
    foreach area [dict get $areas $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set neighbours [$net getName] 1
          }
        }
        break
      }
    }
  }
}

# Destroy the wires of the touched nets and of their neighbours
set destroyed 0
foreach name [lsort -unique [concat [dict keys $touched] [dict keys $neighbours]]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [llength $changed_insts] cells new or resized, [dict size $touched] nets touched,\
  [dict size $neighbours] nets beside them, $destroyed wires destroyed"
global_route -end_incremental
write_db $::env(STAGE_DIR)/eco_placed.odb

