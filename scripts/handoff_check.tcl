# Hand-off SDC view in plain sta

proc say {text} {
  puts "handoff_check: $text"
  flush stdout
}

# Read the kit's cells and the level's views
say "reading Liberty"
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
say "reading [file tail $::env(NETLIST)]"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
say "reading [file tail $::env(SPEF)]"
read_spef $::env(SPEF)

# Record every port delay as sta takes it
# set_input_delay and set_output_delay hand each port to these commands with the delay already resolved,
# so the record holds exactly what the session will time with.
namespace eval ::handoff {
  variable delays [dict create]
}
foreach kind {input output} {
  rename ::sta::set_${kind}_delay_cmd ::handoff::set_${kind}_delay
  proc ::sta::set_${kind}_delay_cmd {pin rise_fall clock clock_rise_fall reference source network min_max add delay} \
    [string map [list KIND $kind] {
      set clock_name [expr {$clock eq "NULL" ? "-" : [sta::get_name $clock]}]
      dict lappend ::handoff::delays [get_full_name $pin] [list KIND $min_max $clock_name [sta::time_sta_ui $delay]]
      ::handoff::set_KIND_delay $pin $rise_fall $clock $clock_rise_fall $reference $source $network $min_max $add $delay
    }]
}

say "reading [file tail $::env(SDC)]"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "SDC_ERROR [string map {"\n" " "} $message]"
  exit 1
}
say "SDC read"

# List every port with its clocks, constant and delays
set sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict lappend sources [get_full_name $pin] [get_name $clock]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set case [sta::pin_case_logic_value $pin]
  set clocks [expr {[dict exists $sources $name] ? [join [dict get $sources $name] ,] : "-"}]
  set delays [expr {[dict exists $::handoff::delays $name] ? [dict get $::handoff::delays $name] : {}}]
  puts [join [list PORT $name [get_property $port direction] $clocks [expr {$case in {0 1} ? $case : "-"}] \
    [llength $delays] {*}[concat {*}$delays]] "\t"]
}

# Time the mode as read
say "timing"
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set report [sta::redirect_string_end]
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count
puts "UNCONSTRAINED\t$count"
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts "SLACK\t$check\t[expr {abs($slack) > 1e20 ? "unconstrained" : [format %.1f $slack]}]"
}
puts "DONE"
