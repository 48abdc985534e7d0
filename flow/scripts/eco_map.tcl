# Map the ECO's gates to the platform's cells

yosys -import

foreach lib $::env(ECO_MAP_LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set logic_top $::env(ECO_LOGIC_TOP)
read_slang --top $logic_top $::env(ECO_LOGIC)
hierarchy -check -top $logic_top
synth -top $logic_top -flatten -noabc

# Map the logic with the top's bars, for delay at the clock period
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $::env(ECO_MAP_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge
tee -o $::env(ECO_MAP_REPORT) stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_MAP_OUT)
