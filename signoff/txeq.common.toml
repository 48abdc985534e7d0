# Top level sign-off, settings of every layout of the top

# Tap store and capture buffer SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Hardened lane partition
[[macro]]
name = "txeq_lane"
lef = "build/txeq_lane/views/txeq_lane.lef"
gds = "build/txeq_lane/final.gds"
lib = { slow = "build/txeq_lane/views/txeq_lane_SS.lib", typical = "build/txeq_lane/views/txeq_lane_TT.lib", fast = "build/txeq_lane/views/txeq_lane_FF.lib" }

# Scan chains of the top are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains and lockup latches are stitched by location after placement"

# Divide phase, taken by the upstream DSP and the packet source
[[timing.port]]
name = "sync_phase_o*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan ports, on scan_clk in shift and unused in function
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

# Functional ports in scan shift, where they carry no data
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sync_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Coverage points that no input reaches
[[coverage.exclude]]
module = "txeq_packet_port"
text = ["default: state_d = STATE_DISCARD;"]
reason = "state_q only holds the five encoded states. The quarter-rate reset loads STATE_DISCARD and every later value comes from the case, so the default arm is reached only from an unreset power-up code."

# Lockup latches between the top's scan chains, where a chain crosses from one clock branch to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's last bit of one branch for half a cycle, so that the next branch's first flop can take it under skew"

# Raw resets, each into its own synchronizer chain on clk_fast
[[crossing]]
scheme = "reset"
from = ["rst_fast_n"]
to = ["u_reset_control.u_sync_fast.rst_no", "u_reset_control.u_sync_fast.stage_q"]
modes = ["func"]
reason = "rst_fast_n is asynchronous to the block and is asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_half_n"]
to = ["u_reset_control.u_sync_half.rst_no", "u_reset_control.u_sync_half.stage_q"]
modes = ["func"]
reason = "rst_half_n is asynchronous to the block and is asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_qtr_n"]
to = ["u_reset_control.u_sync_qtr.rst_no", "u_reset_control.u_sync_qtr.stage_q"]
modes = ["func"]
reason = "rst_qtr_n is asynchronous to the block and is asserted at once and released through its synchronizer"

# Scan inputs in function mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan inputs of the chains' first flops, which scan_en held at 0 deselects in function mode; the chains shift only in scan shift mode, where scan_in is timed on scan_clk"
