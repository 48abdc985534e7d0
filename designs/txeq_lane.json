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
  "top": "txeq_lane_tb",
  "files": [
   "tb/txeq_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors_taps.hex",
   "tests/cases/vectors_in.hex",
   "tests/cases/vectors_out.hex",
   "tests/cases/lane_taps.hex",
   "tests/cases/lane_in.hex",
   "tests/cases/lane_out.hex"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=reset",
   "+test=taps",
   "+test=cases",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3"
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