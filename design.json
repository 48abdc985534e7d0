{
 "top": "txeq",
 "files": [
  "rtl/txeq_pkg.sv",
  "rtl/txeq.sv",
  "rtl/txeq_capture_control.sv",
  "rtl/txeq_capture_ram.sv",
  "rtl/txeq_clock_gate.sv",
  "rtl/txeq_clock_gen.sv",
  "rtl/txeq_clock_mux.sv",
  "rtl/txeq_gearbox.sv",
  "rtl/txeq_input_stage.sv",
  "rtl/txeq_lane.sv",
  "rtl/txeq_lane_booth.sv",
  "rtl/txeq_lane_mac.sv",
  "rtl/txeq_output_stage.sv",
  "rtl/txeq_packet_port.sv",
  "rtl/txeq_reset_control.sv",
  "rtl/txeq_reset_sync.sv",
  "rtl/txeq_switch_strobe.sv",
  "rtl/txeq_tap_ram.sv",
  "rtl/txeq_tap_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_fast",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_fast_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_half_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_qtr_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "txeq_tb",
  "files": [
   "tb/txeq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors_taps.hex",
   "tests/cases/vectors_in.hex",
   "tests/cases/vectors_out.hex"
  ],
  "seconds": 40,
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
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "txeq_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/txeq/config.mk",
  "sdc": [
   "constraints/txeq.sdc"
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