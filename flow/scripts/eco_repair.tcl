# Release 1.1 ECO repair on the extracted route, in one view

source $::env(SCRIPTS_DIR)/top_timing.tcl
set ::clock_tree_built 1
set view $::env(ECO_VIEW)
set spef $::env(ECO_SPEF)

# Load the view with the extracted wires
# The parasitics are read before the constraints, so that the port budgets count from the extracted tree.
if {$view eq "shift"} {
  load_shift $::env(ECO_INPUT) $spef
} else {
  read_db $::env(STAGE_DIR)/$::env(ECO_INPUT).odb
  define_corners $view
  foreach lib $::env(${view}_LIB_FILES) {
    read_liberty -corner $view $lib
  }
  read_spef $spef
  read_constraints $::env(SDC_FILE)
  set_wire_parasitics
  set_block_dont_use
}
set block [ord::get_db_block]

# Read the wires again, since the constraints set loads after the first reading
if {$view eq "shift"} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Hold the lanes' input pins to the cells' 320 ps slew limit, since the lane's views carry none
set_max_transition 320 [current_design]

puts "eco_repair: $view before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

# Record each net's pins and each instance's cell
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

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLK_ROUTING_LAYER)-$top
set_global_routing_layer_adjustment $bottom-$top $::env(GRT_ADJUSTMENT)
global_route -start_incremental

# Repair slew at SS: the ECO's own nets with the flow's margin, then every net with the ECO's
# The ECO's nets are held to the margin that the flow gives estimated wires, although these are extracted.
# Every other net is marked do not touch for that pass, and the trunk keeps its own mark.
if {$view eq "SS"} {
  set eco_nets [dict create]
  set handle [open $::env(ECO_NETS)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line]} {
      dict set eco_nets [lindex [split $line " "] 0] 1
    }
  }
  close $handle
  set marked {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $eco_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
  }
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) -cap_margin 10
  foreach net $marked {
    $net setDoNotTouch 0
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT)
}

# Repair hold in the view
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

# Legalize the new cells
# A resized cell of release 1.0 stays locked where it is, so that no start cell moves. Should the larger
# cell overlap a neighbour, check_placement stops the stage.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    lappend changed_insts $inst
  } elseif {[dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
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

# Destroy their wires and route them globally
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# List the view's new and resized cells and the nets left to route
set handle [open $::env(REPORT_DIR)/$::env(ECO_REPORT_NAME).txt w]
foreach inst $changed_insts {
  set name [$inst getName]
  set kind [expr {[dict exists $before_insts $name] ? "resized" : "added"}]
  puts $handle "cell $name [[$inst getMaster] getName] $kind"
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $handle "net [$net getName] [expr {[dict exists $touched [$net getName]] ? "touched" : "released"}]"
  }
}
close $handle
puts "eco_repair: $view: [llength $changed_insts] cells new or resized, [dict size $touched] nets touched"

write_db $::env(STAGE_DIR)/$::env(ECO_OUTPUT).odb
