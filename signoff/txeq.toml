# Top level sign-off
include = ["signoff/txeq.limits.toml", "signoff/txeq.sources.toml", "signoff/txeq.common.toml"]
design = "design.json"

# The top holds eight lanes and eight SRAMs, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/txeq/synth.v"
odb = "build/txeq/final.odb"
gds = "build/txeq/final.gds"

# Function and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/txeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq.shift.sdc"]

# Power on one bench run's measured window
# The idle ratio runs the power check again with -D power_run=idle, the squelched run with clocks running.
[vars]
power_run = "workload"

[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"


# Gate probe build of the top's testbench
# Probes bound to every ICG cell fail on an edge of a branch gate while the block is squelched, drained and has no
# work for that branch, and on a missing edge where the branch runs. The build counts in the coverage and mutant
# checks of an ordinary run, which is where top mutants that leave a gate open while idle are caught. A --release
# run leaves every extra bench out, so there only the design's own bench counts.
[[extra_bench]]
top = "txeq_tb"
files = ["tb/txeq_tb.sv"]
defines = ["TXEQ_GATE_PROBES"]
plusargs = ["+test=idle", "+test=squelch", "+test=reset_fast", "+test=reset_half", "+test=reset_qtr", "+test=taps",
            "+test=capture", "+test=packets"]
