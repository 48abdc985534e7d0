# Flat timing in OpenSTA

# Stop on anything that cannot be read
proc fail {message} {
  puts "flat_timing: ERROR $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::flat(start)) / 1000.0}]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Keep the script's own settings apart from the variables that the SDC sets
set flat(start) [clock milliseconds]
set flat(design) [setting FLAT_DESIGN]
set flat(out) [setting FLAT_OUT]
file mkdir $flat(out)

## Views

# Keep the kit's Liberty warnings on output timing groups out of the log
suppress_msg 1212

puts "flat_timing: reading Liberty"
foreach file [setting FLAT_LIBERTY] {
  if {![file readable $file]} {
    fail "cannot read Liberty $file"
  }
  read_liberty $file
}

puts "flat_timing: reading netlists"
foreach file [setting FLAT_VERILOG] {
  if {![file readable $file]} {
    fail "cannot read netlist $file"
  }
  read_verilog $file
}
if {[catch {link_design $flat(design)} message] || [get_cells *] eq ""} {
  fail "cannot link $flat(design): $message"
}

# Find instances left without a view
# Physical cells such as taps have no Liberty and no connection, and are the only ones allowed.
set unlinked {}
set leaf_count 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  incr leaf_count
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
      break
    }
  }
  $pins finish
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no timing view: [join [lrange $unlinked 0 9] {, }]"
}
puts "flat_timing: $flat(design) linked with $leaf_count leaf instances ([elapsed])"

# Match the lane instances against the parasitics given for them
set flat(lanes) [lsort [lmap inst [get_cells -filter "ref_name == txeq_lane" *] {get_full_name $inst}]]
foreach lane $flat(lanes) {
  if {[[get_cells $lane] is_leaf]} {
    fail "$lane has no netlist of txeq_lane"
  }
}

## Parasitics

set spef_paths {}
foreach {file path} [setting FLAT_SPEF] {
  if {![file readable $file]} {
    fail "cannot read parasitics $file"
  }
  if {$path ne "" && $path ni $flat(lanes)} {
    fail "parasitics $file are given for $path, which is no lane instance"
  }
  lappend spef_paths $path

  # Check the divider, since a flat layout's names can hold a slash
  set handle [open $file]
  set divider ""
  for {set line 0} {$line < 100 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $handle
  if {$divider ne "/"} {
    fail "$file is divided by '$divider', expected /"
  }

  puts "flat_timing: reading [file tail $file] [expr {$path eq "" ? "at the top" : "into $path"}]"
  if {$path eq ""} {
    set read [catch {read_spef $file} message]
  } else {
    set read [catch {read_spef -path $path $file} message]
  }
  if {$read} {
    fail "cannot read parasitics $file: $message"
  }
}
if {"" ni $spef_paths} {
  fail "no parasitics are given for $flat(design) itself"
}
foreach lane $flat(lanes) {
  if {$lane ni $spef_paths} {
    fail "no parasitics are given for $lane"
  }
}

# Count the drivers whose nets the parasitics leave out
# A driver without loads, such as a reserved tap input, needs no parasitics.
proc load_count {pin} {
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
      incr count
    }
  }
  $others finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $flat(out)/annotation.txt w]
puts -nonewline $handle $annotation
close $handle
set listing ""
set found [dict create]
set unannotated {}
set partial {}
# Each driver is on a line of its own, and a partially annotated one is followed by its loads, indented
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count listing]} {
    dict set found $listing $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$listing eq "unannotated"} {
      lappend unannotated $name
    } elseif {$listing eq "partially unannotated"} {
      lappend partial $name
    }
  }
}
if {[dict size $found] != 2 || [dict get $found unannotated] != [llength $unannotated]
    || [dict get $found "partially unannotated"] != [llength $partial]} {
  fail "cannot parse the parasitic annotation report in $flat(out)/annotation.txt"
}
set loaded {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [load_count $pin]} {
    lappend loaded $name
  }
}
set unannotated_max [setting FLAT_UNANNOTATED_MAX]
set missing [concat $loaded $partial]
set flat(problems) {}
if {[llength $missing] > $unannotated_max} {
  lappend flat(problems) "[llength $loaded] loaded drivers unannotated and [llength $partial] partially annotated,\
    more than $unannotated_max: [join [lrange $missing 0 9] {, }]"
  puts "flat_timing: [lindex $flat(problems) end]"
}
puts "flat_timing: [llength $unannotated] drivers unannotated, [llength $loaded] of them loaded,\
  [llength $partial] partially annotated ([elapsed])"

## Constraints

# Let the SDC's port budgets count from the propagated clock arrival
set clock_tree_built 1
set sdc [setting FLAT_SDC]
if {![file readable $sdc]} {
  fail "cannot read constraints $sdc"
}
puts "flat_timing: reading [file tail $sdc]"
if {[catch {source $sdc} message]} {
  fail "cannot read constraints $sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  fail "$sdc creates no clock"
}
sta::worst_slack_cmd max
puts "flat_timing: clocks [join $clocks {, }] propagated ([elapsed])"

## Clock sinks

# Name the kind of sink that a pin belongs to: port, sram, lane or top
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name $pin]
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    return sram
  }
  if {$::flat(design) eq "txeq_lane"} {
    return lane
  }
  foreach lane $::flat(lanes) {
    if {[string first $lane/ $name] == 0} {
      return lane
    }
  }
  return top
}

# Find the clock pin of the instance that a pin belongs to
proc clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set found ""
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[get_property $other is_clock]} {
      set found $other
      break
    }
  }
  $pins finish
  return $found
}

# Find the edge that clocks a register, from its clock-to-output arc
proc active_edge {pin} {
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc [$edges next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Clock arrival of a pin's active edge for each clock, early or late, in seconds from the clock's edge
proc arrivals {pin edge side} {
  set found [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {[dict exists $found $clock]} {
      set time [tcl::mathfunc::$side $time [dict get $found $clock]]
    }
    dict set found $clock $time
  }
  $paths finish
  return $found
}

# Write every register and SRAM clock pin with its early and late arrival
# Lockup latches are level-sensitive and are left out.
set sink_file [open $flat(out)/sinks.tsv w]
puts $sink_file "# pin\tkind\tclock\tedge\tearly_ps\tlate_ps"
set sink_clock [dict create]
set unclocked {}
set edgeless {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set kind [pin_kind $pin]
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend edgeless $name
    continue
  }
  set early [arrivals $pin $edge min]
  set late [arrivals $pin $edge max]
  if {![dict size $late]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $late {
    if {![dict exists $early $clock]} {
      fail "$name has a late arrival of $clock and no early one"
    }
    dict set sink_clock $name $clock 1
    puts $sink_file [join [list $name $kind $clock $edge [ps [dict get $early $clock]] [ps $time]] "\t"]
  }
}
close $sink_file
if {[llength $edgeless]} {
  fail "[llength $edgeless] registers have no clock-to-output arc: [join [lrange $edgeless 0 9] {, }]"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers see no clock: [join [lrange $unclocked 0 9] {, }]"
}
puts "flat_timing: [dict size $sink_clock] clock sinks written ([elapsed])"

## Slack per clock pair

set result [open $flat(out)/result.txt w]
puts $result "analysis $flat(design) [setting FLAT_MODE] [setting FLAT_CORNER]"
puts $result "annotation [llength $unannotated] [llength $loaded] [llength $partial]"
foreach problem $flat(problems) {
  puts $result "problem $problem"
}

# Record the clock arrival at each clock port, from which insertion delay counts
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  set early [arrivals $pin rise min]
  dict for {clock time} [arrivals $pin rise max] {
    puts $result "port $clock [get_full_name $port] [ps [dict get $early $clock]] [ps $time]"
  }
}
puts $result "clocks $clocks"

# Record the worst slack of each kind of endpoint, and the endpoints of a crossing
foreach launch $clocks {
  foreach capture $clocks {
    foreach {side check} {max setup min hold} {
      set worst [dict create]
      set count [dict create]
      set ends [find_timing_paths -path_delay $side -from [get_clocks $launch] -to [get_clocks $capture] \
                  -group_path_count 10000000 -endpoint_path_count 1]
      foreach end $ends {
        set pin [get_property $end endpoint]
        set kind [pin_kind $pin]
        set slack [$end slack]
        if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
          dict set worst $kind $slack
        }
        dict incr count $kind
        if {$launch ne $capture} {
          dict set crossing_ends $launch $capture [get_full_name $pin] $pin
        }
      }
      if {![dict size $count]} {
        puts $result "slack $check $launch $capture none none 0"
      }
      dict for {kind slack} $worst {
        puts $result "slack $check $launch $capture $kind [ps $slack] [dict get $count $kind]"
      }
    }
  }
}
puts "flat_timing: slack per clock pair found ([elapsed])"

# Record the worst slack through the lanes' input pins and through their output pins
# These are the paths from the top into a lane and from a lane into the top.
foreach {direction pin_direction} {into input out output} {
  set pins {}
  foreach lane $flat(lanes) {
    foreach pin [get_pins $lane/*] {
      if {[get_property $pin direction] eq $pin_direction} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach {side check} {max setup min hold} {
    set worst_end {}
    foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_end eq "" || [$end slack] < [$worst_end slack]} {
        set worst_end $end
      }
    }
    if {$worst_end eq ""} {
      puts $result "boundary $direction $check none none none"
    } else {
      set start [get_full_name [get_property $worst_end startpoint]]
      puts $result "boundary $direction $check [ps [$worst_end slack]] $start [get_full_name [get_property $worst_end endpoint]]"
    }
  }
}
puts "flat_timing: slack through the lane pins found ([elapsed])"

## Crossing register pairs

# Pair each crossing endpoint's register with every register of the launching clock in its fan-in
# The fan-in is structural and follows enabled arcs only, so a pair whose paths are all false would
# still count. The endpoints come from timed paths.
set pair_file [open $flat(out)/pairs.tsv w]
puts $pair_file "# launch\tcapture\tlaunch_pin\tcapture_pin"
if {[info exists crossing_ends]} {
  dict for {launch captures} $crossing_ends {
    dict for {capture endpoints} $captures {
      set pairs 0
      set others 0
      foreach end_pin [dict values $endpoints] {
        set capture_pin [clock_pin $end_pin]
        if {$capture_pin eq "" || ![dict exists $sink_clock [get_full_name $capture_pin] $capture]} {
          incr others
          continue
        }
        set found 0
        foreach source [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
          set launch_pin [clock_pin $source]
          if {$launch_pin eq "" || ![dict exists $sink_clock [get_full_name $launch_pin] $launch]} {
            continue
          }
          puts $pair_file [join [list $launch $capture [get_full_name $launch_pin] [get_full_name $capture_pin]] "\t"]
          incr pairs
          incr found
        }
        if {!$found} {
          incr others
        }
      }
      puts $result "crossing $launch $capture $pairs $others"
    }
  }
}
close $pair_file
puts "flat_timing: crossing pairs written ([elapsed])"

puts $result "done [elapsed]"
close $result
puts "flat_timing: done ([elapsed])"
