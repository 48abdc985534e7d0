# Top level sign-off of release 1.2, the malformed-packet count and the packet port's handshake under the
# quarter-rate reset, made as one ECO on release 1.0's routed top
include = ["signoff/txeq.limits.toml", "signoff/txeq.sources.toml", "signoff/txeq.common.toml"]
name = "txeq_eco"
design = "designs/txeq_eco.json"

# Every tool gets three times its usual time, as for release 1.0's top
patience = 3

[files]
synth = "build/txeq_eco/synth.v"
odb = "build/txeq_eco/final.odb"
gds = "build/txeq_eco/final.gds"

# Function and scan shift modes, with release 1.0's constraints and the bound into the packet port's handshake block
[[mode]]
name = "func"
sdc = ["constraints/txeq_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_eco.shift.sdc"]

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
reason = "release 1.2 is a functional ECO on release 1.0's signed-off layout, whose lanes, floorplan and clock tree it keeps"

# Gate probe build of the patched testbench, as for release 1.0's top
# It counts in the coverage and mutant checks of an ordinary run, and a --release run leaves it out.
[[extra_bench]]
top = "txeq_tb"
files = ["build/txeq_eco/src/tb/txeq_tb.sv"]
defines = ["TXEQ_GATE_PROBES"]
plusargs = ["+test=idle", "+test=squelch", "+test=reset_fast", "+test=reset_half", "+test=reset_qtr", "+test=taps",
            "+test=capture", "+test=packets"]

# The ECO's budget on the frozen figures, set before its run
# The insertion adds 86 cells (4 of the handshake gate, 6 count flops and 76 gates of the count and the status
# merge), and the repairs may add up to 14 hold buffers. No start cell moves. Release 1.1's count changed 361
# nets with the trunk routed again and 360 with it held, and the handshake gate touches 9 nets more, so 420
# leaves room for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 420
