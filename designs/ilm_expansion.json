{
 "top": "ilm_expansion",
 "files": [
  "rtl/pilica_pkg.sv",
  "rtl/ilm_secded_encode.sv",
  "rtl/ilm_secded_decode.sv",
  "rtl/ilm_clock_gate.sv",
  "rtl/ilm_sram_256x128.sv",
  "rtl/ilm_expansion_lane.sv",
  "rtl/ilm_expansion.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pilica_ilm_tb",
  "files": [
   "rtl/pilica_pkg.sv",
   "rtl/ilm_sram_256x64.sv",
   "rtl/ilm_sram_256x32.sv",
   "rtl/ilm_slice_classify.sv",
   "rtl/ilm_slice_resolve.sv",
   "rtl/ilm_slice.sv",
   "rtl/ilm_reset_sync.sv",
   "rtl/ilm_reset_tree.sv",
   "rtl/ilm_descriptor_stage.sv",
   "rtl/ilm_north_decode.sv",
   "rtl/ilm_north_station.sv",
   "rtl/ilm_south_station.sv",
   "rtl/pilica_ilm.sv",
   "tb/pilica_ilm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle_gaps",
   "+test=config_lanes",
   "+test=binding",
   "+test=reset_traffic",
   "+test=reset_random",
   "+test=reset_write",
   "+test=ecc",
   "+test=punts",
   "+test=ordering",
   "+test=random",
   "+test=sweep"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_expansion"
 },
 "spec": "doc/specification.rst",
 "model": "model/block.py",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ilm_expansion/config.mk",
  "sdc": [
   "constraints/ilm_expansion.func.sdc",
   "constraints/ilm_expansion.shift.sdc",
   "constraints/ilm_expansion.capture.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}