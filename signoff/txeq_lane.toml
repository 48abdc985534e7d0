# Lane partition sign-off
include = "signoff/txeq_lane.limits.toml"
design = "designs/txeq_lane.json"

[files]
synth = "build/txeq_lane/synth.v"
odb = "build/txeq_lane/final.odb"
gds = "build/txeq_lane/final.gds"

# Power on one bench run's measured window
# The idle ratio runs the power check again with -D power_run=idle, the squelched run with clocks running.
[vars]
power_run = "workload"

[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/txeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_lane.shift.sdc"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains of the lane are stitched by location after placement"

# Lane port budgets, the lane's share of each top-to-lane cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs of the top, which the lane probes' bench simulates around the lane
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Lane probe build of the top's testbench
# It reaches into the lane instances, which only this level keeps whole in its mutant runs, so it checks the
# lane's dac_o and dac_valid_o through and after its reset, which the top masks. It does not count at a release.
[[extra_bench]]
top = "txeq_tb"
files = [
  "rtl/txeq.sv",
  "rtl/txeq_capture_control.sv",
  "rtl/txeq_capture_ram.sv",
  "rtl/txeq_clock_gate.sv",
  "rtl/txeq_clock_gen.sv",
  "rtl/txeq_clock_mux.sv",
  "rtl/txeq_gearbox.sv",
  "rtl/txeq_input_stage.sv",
  "rtl/txeq_output_stage.sv",
  "rtl/txeq_packet_port.sv",
  "rtl/txeq_reset_control.sv",
  "rtl/txeq_reset_sync.sv",
  "rtl/txeq_switch_strobe.sv",
  "rtl/txeq_tap_ram.sv",
  "rtl/txeq_tap_store.sv",
  "tb/txeq_tb.sv",
]
defines = ["TXEQ_LANE_PROBES"]
plusargs = ["+test=idle", "+test=reset_fast", "+test=taps"]

# Reserved bits of the tap set
[[allow]]
what = "unread_input"
names = ["tap_i[92]", "tap_i[93]", "tap_i[94]", "tap_i[95]", "tap_i[96]", "tap_i[97]", "tap_i[98]", "tap_i[99]", "tap_i[100]", "tap_i[101]", "tap_i[102]", "tap_i[103]", "tap_i[104]", "tap_i[105]", "tap_i[106]", "tap_i[107]", "tap_i[108]", "tap_i[109]", "tap_i[110]", "tap_i[111]", "tap_i[112]", "tap_i[113]", "tap_i[114]", "tap_i[115]", "tap_i[116]", "tap_i[117]", "tap_i[118]", "tap_i[119]", "tap_i[120]", "tap_i[121]", "tap_i[122]", "tap_i[123]", "tap_i[124]", "tap_i[125]", "tap_i[126]", "tap_i[127]"]
reason = "bits 92 to 127 of a lane's tap set are reserved: the tap store keeps them and the lane, with four taps per path, reads none of them"
