{
 "top": "txeq",
 "files": [
  "build/txeq_eco/src/rtl/txeq_pkg.sv",
  "build/txeq_eco/src/rtl/txeq.sv",
  "build/txeq_eco/src/rtl/txeq_capture_control.sv",
  "build/txeq_eco/src/rtl/txeq_capture_ram.sv",
  "build/txeq_eco/src/rtl/txeq_clock_gate.sv",
  "build/txeq_eco/src/rtl/txeq_clock_gen.sv",
  "build/txeq_eco/src/rtl/txeq_clock_mux.sv",
  "build/txeq_eco/src/rtl/txeq_gearbox.sv",
  "build/txeq_eco/src/rtl/txeq_input_stage.sv",
  "build/txeq_eco/src/rtl/txeq_lane.sv",
  "build/txeq_eco/src/rtl/txeq_lane_booth.sv",
  "build/txeq_eco/src/rtl/txeq_lane_mac.sv",
  "build/txeq_eco/src/rtl/txeq_output_stage.sv",
  "build/txeq_eco/src/rtl/txeq_packet_port.sv",
  "build/txeq_eco/src/rtl/txeq_reset_control.sv",
  "build/txeq_eco/src/rtl/txeq_reset_sync.sv",
  "build/txeq_eco/src/rtl/txeq_switch_strobe.sv",
  "build/txeq_eco/src/rtl/txeq_tap_ram.sv",
  "build/txeq_eco/src/rtl/txeq_tap_store.sv"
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
   "build/txeq_eco/src/tb/txeq_tb.sv"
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
   "constraints/txeq_eco.sdc"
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
