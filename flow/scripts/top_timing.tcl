# Top timing sessions and figures

source $::env(SCRIPTS_DIR)/load.tcl

# Load a stage's database with one corner, its constraints and wire estimates
# With both corners in one session, OpenSTA gives a divided clock the fast corner's early latency and the
# slow corner's late one at either corner. That is a false hold miss of 100 ps and more on every clk_half
# and clk_qtr path, so every top session after the tree times one corner, as sign-off does.
proc load_corner {name corner} {
  read_db $::env(STAGE_DIR)/$name.odb
  define_corners $corner
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_constraints $::env(SDC_FILE)
  set_wire_parasitics
  set_block_dont_use
}

# Load a stage's database with both corners and the shift constraints, test_mode and scan_en left free
# Sign-off's shift mode holds both pins at 1, and OpenSTA passes no rising edge through a clock gate
# whose test enable is held at 1. Left free, as in the flow's constraints, scan_clk reaches every
# register through the root mux and every branch gate. With no divided clock in the session, both
# corners can be loaded at once.
# A given SPEF is read before the constraints, so that the port budgets count from the extracted tree.
proc load_shift {name {spef ""}} {
  read_db $::env(STAGE_DIR)/$name.odb
  read_corners
  if {$spef ne ""} {
    foreach corner {SS FF} {
      read_spef -corner $corner $spef
    }
  }
  set ::shift_case_analysis {}
  rename ::set_case_analysis ::shift_set_case_analysis
  proc ::set_case_analysis {value pins} {
    foreach pin [get_full_name $pins] {
      lappend ::shift_case_analysis $pin=$value
    }
  }
  set failed [catch {read_constraints $::env(SHIFT_SDC_FILE)} message]
  rename ::set_case_analysis {}
  rename ::shift_set_case_analysis ::set_case_analysis
  if {$failed} {
    error "shift: $message"
  }
  if {[lsort $::shift_case_analysis] ne {scan_en=1 test_mode=1}} {
    error "shift: the constraints set case analysis on $::shift_case_analysis, not on scan_en and test_mode alone"
  }
  if {[llength [all_clocks]] != 1} {
    error "shift: the constraints define [llength [all_clocks]] clocks, not scan_clk alone"
  }
  set_wire_parasitics
  set_block_dont_use
}

# Print and write the worst hold in shift at each corner
proc shift_figures {name} {
  set lines {}
  foreach corner {SS FF} {
    lassign [worst_slack $corner min] hold count
    set violating [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    lappend lines [format "%-20s %10.1f %9d %9d" "shift hold $corner" $hold $count $violating]
  }
  set out [open $::env(REPORT_DIR)/${name}_shift.txt w]
  puts $out [format "%-20s %10s %9s %9s" paths hold_ps endpoints violating]
  puts $out [join $lines "\n"]
  close $out
  puts "timing: $name in scan shift"
  puts [join $lines "\n"]
}

# Latency of a pin's rising clock edge for each clock and corner, midway between early and late, in ps
proc pin_clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set times [dict create]
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        set edge_time [[sta::find_clock $clock] time rise]
        dict lappend times [list $clock $corner] [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      }
      $paths finish
    }
  }
  set found [dict create]
  dict for {key values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set found {*}$key [expr {($low + $high) / 2.0}]
  }
  return $found
}

# Latency inside the lane at one corner from its Liberty view, midway between its two rising clock tree paths
proc lane_internal_latency {corner} {
  set file ""
  foreach lib $::env(${corner}_LIB_FILES) {
    if {[string match *txeq_lane_*.lib $lib]} {
      set file $lib
    }
  }
  if {$file eq ""} {
    error "timing: no lane Liberty view among the $corner libraries"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "timing: $file has no ${kind}_clock_tree_path on the clock pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock sinks of the top by kind: registers, SRAM clock pins and lane clock pins
proc clock_sinks {} {
  set sinks [dict create register {} sram {} lane {}]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    dict lappend sinks sram [get_pins -of_objects $cell -filter "is_clock==1"]
  }
  foreach cell [get_cells -filter "ref_name == txeq_lane" *] {
    dict lappend sinks lane [get_pins -of_objects $cell -filter "is_clock==1"]
  }

  # Keep the macros out of the registers, where the timer counts them too
  set registers {}
  foreach cell [all_registers -edge_triggered] {
    set name [get_property $cell ref_name]
    if {![string match fakeram* $name] && $name ne "txeq_lane"} {
      lappend registers $cell
    }
  }
  dict set sinks register [get_pins -of_objects $registers -filter "is_clock==1"]
  foreach kind {register sram lane} {
    dict set sinks $kind [concat {*}[dict get $sinks $kind]]
    if {![llength [dict get $sinks $kind]]} {
      error "timing: no $kind clock sink found"
    }
  }
  return $sinks
}

# Sink latencies at one corner as {clock {kind {values}}}, lane sinks with the lane's own latency added
proc sink_latencies {corner} {
  set inside [lane_internal_latency $corner]
  set found [dict create]
  dict for {kind pins} [clock_sinks] {
    foreach pin $pins {
      dict for {clock corners} [pin_clock_arrivals $pin] {
        if {![dict exists $corners $corner]} {
          continue
        }
        set time [dict get $corners $corner]
        if {$kind eq "lane"} {
          set time [expr {$time + $inside}]
        }
        dict update found $clock clock_sinks {
          dict lappend clock_sinks $kind $time
        }
      }
    }
  }
  return $found
}

# Worst slack and endpoint count at one corner over the paths selected
proc worst_slack {corner min_max args} {
  set worst ""
  set count 0
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  return [list $worst $count]
}

# Clock latency of every sink pin at one corner by full name, lane pins with the lane's own latency
proc sink_arrivals {corner} {
  set inside [lane_internal_latency $corner]
  set found [dict create]
  dict for {kind pins} [clock_sinks] {
    foreach pin $pins {
      dict for {clock corners} [pin_clock_arrivals $pin] {
        if {[dict exists $corners $corner]} {
          set time [dict get $corners $corner]
          if {$kind eq "lane"} {
            set time [expr {$time + $inside}]
          }
          dict set found [get_full_name $pin] $clock $time
        }
      }
    }
  }
  return $found
}

# Clock pin of the register or macro that a pin belongs to, empty for a port
proc pin_sink {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
  if {[llength $clock_pins] != 1} {
    return ""
  }
  get_full_name $clock_pins
}

# Largest difference in clock latency between the two registers of the paths from one clock to another
# A path's pins run from its end back to its clock source, so the launching register is the last sink on it.
proc crossing_skew {corner min_max from to arrivals} {
  set worst 0.0
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -from [get_clocks $from] \
                  -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [pin_sink [$path pin]]
    set start ""
    foreach pin [lrange [[$path path] pins] 1 end] {
      set sink [pin_sink $pin]
      if {[dict exists $arrivals $sink $from]} {
        set start $sink
      }
    }
    if {$start eq "" || ![dict exists $arrivals $end $to]} {
      continue
    }
    set skew [expr {[dict get $arrivals $end $to] - [dict get $arrivals $start $from]}]
    set worst [expr {max($worst, abs($skew))}]
  }
  return $worst
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high
}

# Write the clock and slack figures of a stage at one corner to REPORT_DIR/NAME_CORNER.txt and print them
# Setup counts at SS and hold at FF, as the specification sets them, and each is printed at both.
proc timing_figures {name corner} {
  set lines {}
  set functional {clk_fast clk_half clk_qtr}
  set latencies [sink_latencies $corner]
  set arrivals [sink_arrivals $corner]

  # Report insertion per clock and kind of sink, and the flat skew over every sink of a clock
  lappend lines [format "%-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps skew_ps]
  foreach clock $functional {
    if {![dict exists $latencies $clock]} {
      error "timing: $clock reaches no sink at $corner"
    }
    set all {}
    dict for {kind values} [dict get $latencies $clock] {
      lappend all {*}$values
      lassign [statistics $values] count low mean high
      lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $low $mean $high \
        [expr {$high - $low}]]
    }
    lassign [statistics $all] count low mean high
    lappend lines [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock all $count $low $mean $high \
      [expr {$high - $low}]]
  }

  # Report slack per capturing clock and per crossing, with the crossing's largest clock skew
  lappend lines ""
  lappend lines [format "%-20s %10s %9s %10s %9s %9s" paths setup_ps endpoints hold_ps endpoints skew_ps]
  foreach clock $functional {
    lassign [worst_slack $corner max -to [get_clocks $clock]] setup setup_count
    lassign [worst_slack $corner min -to [get_clocks $clock]] hold hold_count
    lappend lines [format "%-20s %10.1f %9d %10.1f %9d" "to $clock" $setup $setup_count $hold $hold_count]
  }
  foreach from $functional {
    foreach to $functional {
      if {$from eq $to} {
        continue
      }
      lassign [worst_slack $corner max -from [get_clocks $from] -to [get_clocks $to]] setup setup_count
      if {!$setup_count} {
        continue
      }
      lassign [worst_slack $corner min -from [get_clocks $from] -to [get_clocks $to]] hold hold_count
      set skew [expr {max([crossing_skew $corner max $from $to $arrivals], \
                          [crossing_skew $corner min $from $to $arrivals])}]
      lappend lines [format "%-20s %10.1f %9d %10s %9d %9.1f" "$from->$to" $setup $setup_count \
        [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $hold_count $skew]
    }
  }
  lassign [worst_slack $corner max] setup
  lassign [worst_slack $corner min] hold
  lappend lines [format "%-20s %10.1f %9s %10.1f" all $setup "" $hold]

  # Count cells by threshold flavour, taps and fill aside
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set cells 0
  set clock_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]]} {
      incr clock_cells
    }
    switch -glob [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      default { error "timing: [$master getName] has no known threshold flavour" }
    }
  }
  lappend lines ""
  lappend lines [format "%-20s %8d" cells $cells]
  lappend lines [format "%-20s %8d" clock_cells $clock_cells]
  dict for {flavour count} $counts {
    lappend lines [format "%-20s %8d %6.1f%%" cells_$flavour $count [expr {100.0 * $count / $cells}]]
  }
  utl::teeStringBegin
  report_design_area
  set text [utl::teeStringEnd]
  if {![regexp {Design area (\S+) um\^2 (\S+)% utilization} $text -> area utilization]} {
    error "timing: report_design_area printed no area"
  }
  lappend lines [format "%-20s %8s" design_area_um2 $area]
  lappend lines [format "%-20s %8s" utilization_pct $utilization]

  set out [open $::env(REPORT_DIR)/${name}_$corner.txt w]
  puts $out [join $lines "\n"]
  close $out
  puts "timing: $name at $corner"
  puts [join $lines "\n"]

  set slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]
  if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
    error "timing: SLVT is [format %.1f $slvt_pct]% of the cells, over the $::env(SLVT_MAX_PCT)% limit"
  }
}
