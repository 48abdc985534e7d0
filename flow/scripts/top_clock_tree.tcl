# Top clock tree

source $::env(SCRIPTS_DIR)/top_timing.tcl
load_corner placed SS

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tributaries {xi xq yi yq}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $name"
  }
  return $master
}

# Put an instance at a point in microns, to be legalized later
proc put {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Insert a buffer after a driver: the buffer takes the loads given (all when empty) onto a new net
# The buffer and its net get different names, since a Verilog netlist can't hold an instance and a net of
# one name.
proc add_buffer {net name cell x y {loads {}}} {
  set buffer [odb::dbInst_create $::block [find_master $cell] ${name}_buffer]
  if {$buffer eq "NULL"} {
    error "clock tree: an instance ${name}_buffer exists already"
  }
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      error "clock tree: [$iterm getName] is not on [$net getName]"
    }
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  put $buffer $x $y
  return $output
}

## Find the clock structure's objects

# Find the lanes and the point midway between each tributary's two lane clock pins
# Lane 1 is mirrored below lane 0, so both pins face the channel between them.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txeq_lane"} {
    continue
  }
  if {![regexp {^u_lane_(xi|xq|yi|yq)([01])$} [$inst getName] -> tributary sub]} {
    error "clock tree: unexpected lane [$inst getName]"
  }
  dict set lanes $tributary $sub $inst
}
# Each row's gates sit in the channel at a set distance from the lanes' west edge, between the registers
# west of the lanes and the output registers east of them.
set channel [dict create]
set lane_box [dict create]
foreach tributary $tributaries {
  set upper [dict get $lanes $tributary 0]
  set lower [dict get $lanes $tributary 1]
  lassign [centre [[$upper findITerm clk_fast] getBBox]] x upper_y
  lassign [centre [[$lower findITerm clk_fast] getBBox]] x lower_y
  set x [expr {[microns [[$upper getBBox] xMin]] + $::env(CLUSTER_OFFSET_UM)}]
  dict set channel $tributary [list $x [expr {($upper_y + $lower_y) / 2}]]
  dict set lane_box $tributary [list [microns [[$lower getBBox] yMin]] [microns [[$upper getBBox] yMax]]]
}

# Find the gaps between the tributary rows
set gaps {}
foreach north {xi xq yi} south {xq yi yq} {
  lappend gaps [expr {([lindex [dict get $lane_box $north] 0] + [lindex [dict get $lane_box $south] 1]) / 2}]
}
lassign $gaps gap_north gap_centre gap_south

# Find the branch gates by name, with the branch and the tributary they serve
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {u_gate_([a-z_]+?)(?:_(xi|xq|yi|yq))?/u_icg$} [$inst getName] -> branch tributary]} {
    error "clock tree: [$inst getName] is not a branch gate"
  }
  dict set gates $inst [list $branch $tributary]
}
if {[dict size $gates] != 27} {
  error "clock tree: 27 branch gates expected, [dict size $gates] found"
}

# Find the root mux as the driver of the net that feeds every gate
set first [lindex [dict keys $gates] 0]
set root_net [[$first findITerm CLK] getNet]
foreach gate [dict keys $gates] {
  if {[[$gate findITerm CLK] getNet] ne $root_net} {
    error "clock tree: [$gate getName] is not on the root net [$root_net getName]"
  }
}
set mux [[$root_net getFirstOutput] getInst]
set clock_pin [$block findBTerm clk_fast]
lassign [centre [[lindex [$clock_pin getBPins] 0] getBBox]] pin_x pin_y
puts [format "clock tree: root mux %s below the clock pin at %.2f um, %d gates" [$mux getName] $pin_x [dict size $gates]]

## Place the root mux and the gates

# Take the root mux and the gates in SLVT, as the trunk
# Synthesis keeps their wrappers in RVT, the flavour it maps to. Each lane gate drives two lanes'
# clock pins, about 11 fF against 3 fF behind the other gates, so it gets a stronger cell.
$mux swapMaster [find_master $::env(MUX_CELL)]
dict for {gate key} $gates {
  if {[lindex $key 0] eq "lane"} {
    $gate swapMaster [find_master $::env(LANE_GATE_CELL)]
  } else {
    $gate swapMaster [find_master $::env(GATE_CELL)]
  }
}

# Put the root mux and its select inverter under the clock pin
put $mux [expr {$pin_x - 1.0}] [expr {$pin_y - 3.0}]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match INV* [[$driver getMaster] getName]]} {
      put $driver [expr {$pin_x - 3.0}] [expr {$pin_y - 3.0}]
    }
  }
}

# Put each row's gates in its lane channel, those that feed the west of the row west of the others
set order {lane output gear input capture tap}
set offset {3.0 6.0 0.0 -3.0 -6.0 -9.0}
dict for {gate key} $gates {
  lassign $key branch tributary
  if {$tributary eq ""} {
    continue
  }
  lassign [dict get $channel $tributary] x y
  put $gate [expr {$x + [lindex $offset [lsearch $order $branch]]}] $y
}

# Put the north gates in the gap under the XI row, as far from the trunk's north node as the lane channels
lassign [dict get $channel xi] trunk_x
set north_x [expr {$trunk_x - ([lindex [dict get $channel xi] 1] - $gap_north)}]
set north_offset {control 0.0 control_half -3.0 packet 3.0}
dict for {gate key} $gates {
  lassign $key branch tributary
  if {$tributary eq ""} {
    put $gate [expr {$north_x + [dict get $north_offset $branch]}] $gap_north
  }
}

## Build the trunk

# Group the gates' clock pins by the cluster they sit in, the north gates as a fifth
set clusters [dict create]
dict for {gate key} $gates {
  lassign $key branch tributary
  dict lappend clusters [expr {$tributary eq "" ? "north" : $tributary}] [$gate findITerm CLK]
}

# Run the spine down from the root mux to the centre of the tributary rows in one stage
# One buffer driving the 210 um was as fast as two with a stop in the gap under XI. Every other trunk
# buffer sits in a gap between the rows, where the rows run across the lane column.
set trunk_cell $::env(TRUNK_BUFFER)
set spine [add_buffer $root_net clock_spine $trunk_cell $pin_x [expr {$pin_y - 6.0}]]

# Split the trunk at the centre into two legs of equal length to the north and south nodes
# Each leg and each branch from a node has a buffer of its own, so that no buffer drives two long wires.
set north_loads [concat [dict get $clusters xi] [dict get $clusters xq] [dict get $clusters north]]
set south_loads [concat [dict get $clusters yi] [dict get $clusters yq]]
set north [add_buffer $spine clock_leg_north $trunk_cell $pin_x $gap_centre $north_loads]
set south [add_buffer $spine clock_leg_south $trunk_cell [expr {$pin_x + 3.0}] $gap_centre $south_loads]
set trunk_nets [list $root_net $spine $north $south]

# Branch from each node to its clusters
foreach {node node_y members} [list $north $gap_north {xi xq north} $south $gap_south {yi yq}] {
  set offset 0.0
  foreach cluster $members {
    set leg [add_buffer $node clock_cluster_$cluster $trunk_cell [expr {$trunk_x + $offset}] $node_y \
      [dict get $clusters $cluster]]
    lappend trunk_nets $leg
    set offset [expr {$offset + 3.0}]
  }
}

# Give the trunk three times the default width on M6 and M7, twice the spacing, and keep the resizer off it
# The wire is about half of each trunk stage's delay. Three widths keep to the odd multiples of the
# minimum width that the deck allows. The kit's extraction rules give a wide wire the resistance of a
# minimum one, so the extracted figures don't show the gain. Supplies are connected first, because
# global_connect skips cells that are marked do not touch.
global_connect
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach net [lrange $trunk_nets 1 end] {
  [[$net getFirstOutput] getInst] setDoNotTouch 1
}

## Trees below the gates

# Take the SRAMs off their gates' nets, to hang them on the register trees once these are built
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "txeq_lane"} {
    continue
  }
  set iterm [$inst findITerm clk]
  dict set srams $inst [$iterm getNet]
  $iterm disconnect
}
puts "clock tree: [dict size $srams] SRAM clock pins taken off their gates"

# Bring stray registers to the others of their branch
# A few control registers lie far from the rest of their branch, drawn by the packet port, and a tree
# balanced to reach them is 50 ps slower for every register on it.
set strays 0
dict for {gate key} $gates {
  if {[lindex $key 0] eq "lane"} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  set xs [lsort -real [lmap inst $sinks {lindex [centre [$inst getBBox]] 0}]]
  set ys [lsort -real [lmap inst $sinks {lindex [centre [$inst getBBox]] 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach inst $sinks {
    lassign [centre [$inst getBBox]] x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > $::env(STRAY_UM)} {
      put $inst $middle_x $middle_y
      incr strays
    }
  }
}
puts "clock tree: $strays stray registers moved to their branches"

# Drive each branch from its gate to its registers by a strong buffer beside the gate
# The registers lie up to 100 um from the gate, and a gate alone would drive that wire. A lane gate drives
# its two lane clock pins, 10 um away, itself. Those are the only loads that get no tree, and the lanes'
# own 119 ps tree would otherwise put them a buffer later than the top's registers.
set tree_nets {}
set fixed {}
dict for {gate key} $gates {
  lappend fixed $gate
  lassign $key branch tributary
  if {$branch eq "lane"} {
    continue
  }
  lassign [centre [$gate getBBox]] x y
  set name clock_branch_$branch[expr {$tributary eq "" ? "" : "_$tributary"}]
  set branch_net [add_buffer [[$gate findITerm GCLK] getNet] $name $::env(BRANCH_BUFFER) $x $y]
  lappend fixed [[$branch_net getFirstOutput] getInst]
  lappend tree_nets [$branch_net getName]
}
foreach net [lrange $trunk_nets 1 end] {
  lappend fixed [[$net getFirstOutput] getInst]
}
global_connect

# Legalize the gates, branch buffers and trunk, then fix them
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Split a branch's registers into groups by halving the longer side of their spread at the median
proc split_sinks {sinks} {
  set xs [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [[$iterm getInst] getBBox]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::env(CTS_CLUSTER_SIZE) && $width + $height <= $::env(CTS_CLUSTER_DIAMETER_UM)} {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# Drive each group of registers by a leaf buffer at its middle, fed by the branch buffer
# The tree builder put a root buffer and an H-tree level between the branch buffer and its leaf buffers,
# four levels below the gate and about 125 ps. Two levels keep the top's registers within their
# insertion limit.
set leaves 0
foreach name $tree_nets {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach group [split_sinks $sinks] {
    set xs [lmap iterm $group {lindex [centre [[$iterm getInst] getBBox]] 0}]
    set ys [lmap iterm $group {lindex [centre [[$iterm getInst] getBBox]] 1}]
    incr leaves
    add_buffer $net clock_leaf_$leaves $::env(LEAF_BUFFER) \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $group
  }
}
puts "clock tree: $leaves leaf buffers below [llength $tree_nets] branch buffers"
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the nets of each gate's tree, following buffers from the gate
proc tree_nets {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

## Pad the trees to one latency

# Map each net of the gates' trees to its gate, and each gate to its output pin in the timer
set owner [dict create]
dict for {gate key} $gates {
  foreach net [tree_nets $gate] {
    dict set owner $net $gate
  }
}
set gate_pins [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  dict set gate_pins [[sta::sta_to_db_pin $pin] getInst] $pin
}

# Functional clock latency of a pin at SS
proc functional_latency {pin} {
  dict for {clock corners} [pin_clock_arrivals $pin] {
    if {$clock in {clk_fast clk_half clk_qtr} && [dict exists $corners SS]} {
      return [dict get $corners SS]
    }
  }
  error "clock tree: [get_full_name $pin] has no functional clock at SS"
}

# Mean latency from each gate's output to its sinks at SS, the lanes' own latency included
proc tree_latencies {} {
  set inside [lane_internal_latency SS]
  set sums [dict create]
  dict for {kind pins} [clock_sinks] {
    foreach pin $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" && $kind eq "sram"} {
        continue
      }
      if {![dict exists $::owner $net]} {
        error "clock tree: [get_full_name $pin] is on no gate's tree"
      }
      set gate [dict get $::owner $net]
      set time [functional_latency $pin]
      if {$kind eq "lane"} {
        set time [expr {$time + $inside}]
      }
      dict lappend sums $gate $time
    }
  }
  set found [dict create]
  dict for {gate times} $sums {
    set start [functional_latency [dict get $::gate_pins $gate]]
    dict set found $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $start}]
  }
  return $found
}

# Add buffers after the faster gates while a buffer leaves the tree at most a few ps above the slowest one
# A tree that a buffer would overshoot stays below, because the top's registers must stay within their
# insertion limit, and the skew limit leaves room for the difference.
# The buffers go between the gate and its tree. The target stays that of the trees before padding, so that
# an overshoot never raises it.
set pad_cell $::env(PAD_BUFFER)
set pad_delay $::env(PAD_DELAY_PS)
set overshoot $::env(PAD_OVERSHOOT_PS)
set latencies [tree_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
dict for {gate latency} $latencies {
  puts [format "clock tree: %-45s %6.1f ps below the gate before padding" [$gate getName] $latency]
}
set pads 0
for {set round 1} {$round <= 10} {incr round} {
  set added 0
  dict for {gate latency} $latencies {
    if {$latency + $pad_delay > $target + $overshoot} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    lassign [centre [$gate getBBox]] x y
    incr pads
    set output [add_buffer $net clock_pad_$pads $pad_cell $x $y]
    dict set owner $output $gate
    incr added
  }
  puts [format "clock tree: padding round %d to %.1f ps, %d buffers added" $round $target $added]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set latencies [tree_latencies]
}
if {$added} {
  error "clock tree: the trees are still apart after ten rounds of padding"
}
dict for {gate latency} $latencies {
  puts [format "clock tree: %-45s %6.1f ps below the gate" [$gate getName] $latency]
}

# Add a buffer that drives a new net from a net, with no loads yet
proc new_buffer {input name cell x y} {
  set buffer [odb::dbInst_create $::block [find_master $cell] ${name}_buffer]
  if {$buffer eq "NULL"} {
    error "clock tree: an instance ${name}_buffer exists already"
  }
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  put $buffer $x $y
  return $output
}

# Hang each SRAM on its gate by a strong buffer beside the gate and a buffer beside its clock pin
# The SRAM is then clocked about 40 ps ahead of its registers, whose branch buffer drives many leaf
# buffers. Its inputs need 50 ps of hold, and the early clock saves most of the hold buffers there, while
# its inputs have 2 ns or 4 ns for setup. On its branch buffer's net it was level with its registers, and
# at FF hold repair ran out of buffers. The SRAMs are hung after padding, so that they skip their gates'
# pad buffers.
set sram_buffers 0
dict for {sram old_net} $srams {
  set gate [[$old_net getFirstOutput] getInst]
  lassign [centre [$gate getBBox]] gate_x gate_y
  set iterm [$sram findITerm clk]
  lassign [centre [$iterm getBBox]] x y
  incr sram_buffers
  set drive [new_buffer $old_net clock_sram_drive_$sram_buffers $::env(BRANCH_BUFFER) $gate_x $gate_y]
  $iterm connect [new_buffer $drive clock_sram_$sram_buffers $::env(LEAF_BUFFER) $x $y]
  puts "clock tree: [$sram getName] on clock_sram_$sram_buffers, fed from [$old_net getName]"
}
global_connect
detailed_placement

write_db $::env(STAGE_DIR)/tree.odb
