# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/top_timing.tcl
set ::clock_tree_built 1

# Time scan shift at SS and FF on the extracted wires
# The flow's own constraints generate clk_half and clk_qtr at the branch gates, where scan_clk stops,
# so only a shift session times scan_clk into the divided branches. Its repair runs at both corners.
load_shift route $::env(STAGE_DIR)/route.spef
set block [ord::get_db_block]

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

# Hold the lanes' input pins to the cells' 320 ps slew limit, since the lane's views carry none
set_max_transition 320 [current_design]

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
# With ECO_CLEAR_UM a distance, the signal nets with a pin on a cell that near a new or resized cell,
# so 0 takes the nets of the cells that abut one. With "all", every signal net but those of the
# ports and those with a non-default rule; with "every", every net, the clock nets too. Every net
# keeps its guides.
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

# Add the clock trunk to the nets routed again
# In a new session the router flags the trunk's kept non-default-rule wires (spacing to the rails and to
# the gates' pins on M1 and M2, rectangles on M6 and M7), and none of them lies beside a new cell. The
# trunk is every net with a non-default rule and the nets into the cells that drive one (the root mux).
if {$::env(ECO_REROUTE_TRUNK)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    dict set neighbours [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach driver_pin [[$iterm getInst] getITerms] {
        set driver_net [$driver_pin getNet]
        if {$driver_net ne "NULL" && ![$driver_net isSpecial]} {
          dict set neighbours [$driver_net getName] 1
        }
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

