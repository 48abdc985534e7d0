# Top level sign-off of release 1.1, the malformed-packet count made as an ECO on release 1.0's routed top
include = ["signoff/txeq.limits.toml", "signoff/txeq.sources.toml", "signoff/txeq.common.toml"]
name = "txeq_eco"
design = "designs/txeq_eco.json"

# Every tool gets three times its usual time, as for release 1.0's top
patience = 3

[files]
synth = "build/txeq_eco/synth.v"
odb = "build/txeq_eco/final.odb"
gds = "build/txeq_eco/final.gds"

[vars]
power_run = "workload"

[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# Release 1.0's routed top before fill, which the ECO starts from
# The ECO adds cells and routes the nets that it touches. Every cell of release 1.0 keeps its place, the
# ports, pins and outline stay, and the supply straps and their vias above M7 are left alone, since the
# ECO routes on M2 to M7 only. Fill is placed again after the ECO and is not counted.
[frozen]
start = "build/txeq/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.1 is a functional ECO on release 1.0's signed-off layout, whose lanes, floorplan and clock tree it keeps"

# Gate probe build of the patched testbench, as for release 1.0's top
# It counts in the coverage and mutant checks of an ordinary run, and a --release run leaves it out.
[[extra_bench]]
top = "txeq_tb"
files = ["build/txeq_eco/src/tb/txeq_tb.sv"]
defines = ["TXEQ_GATE_PROBES"]
plusargs = ["+test=idle", "+test=squelch", "+test=reset_fast", "+test=reset_half", "+test=reset_qtr", "+test=taps",
            "+test=capture", "+test=packets"]

# The ECO's own targets on the frozen figures, from the ECO's own lists (build/txeq_eco/reports/eco_changes.txt,
# written by flow/scripts/eco_lists.py against release 1.0's routed top): 81 cells of the count and the status
# merge and 4 hold buffers of the repair before the route, no start cell moved, and the 361 nets whose wires
# sign-off finds changed, the clock trunk's among them. The ECO's list gives 358 nets, since it sees no patch
# rectangle, and three nets changed only in a patch (runs/release_1_1_eco.rst).
[[goal]]
figure = "cells_added"
max = 85

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 361
