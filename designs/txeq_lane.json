{
 "top": "txeq_lane",
 "files": [
  "rtl/txeq_pkg.sv",
  "rtl/txeq_lane.sv",
  "rtl/txeq_lane_booth.sv",
  "rtl/txeq_lane_mac.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "txeq_tb",
  "files": [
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
   "tb/txeq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors_taps.hex",
   "tests/cases/vectors_in.hex",
   "tests/cases/vectors_out.hex"
  ],
  "seconds": 40,
  "instance": "dut.u_lane_xi0",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reset_fast",
   "+test=reset_half",
   "+test=reset_qtr",
   "+test=sync",
   "+test=squelch",
   "+test=taps",
   "+test=capture",
   "+test=packets",
   "+test=vectors",
   "+test=scan_clock"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/txeq_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/txeq_lane/config.mk",
  "sdc": [
   "constraints/txeq_lane.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Digital Up Conversion slides",
   "Gaussian Pulse-Shaping Filter, Appendix B"
  ]
 }
}