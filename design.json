{
 "top": "cie",
 "files": [
  "rtl/cie_sync.sv",
  "rtl/cie_reset_sync.sv",
  "rtl/cie_clock_gate.sv",
  "rtl/cie_sram_256x128.sv",
  "rtl/cie_sram_256x32.sv",
  "rtl/cie_ring_node.sv",
  "rtl/cie_core_config.sv",
  "rtl/cie_loader.sv",
  "rtl/cie_fft_stage.sv",
  "rtl/cie_fft16.sv",
  "rtl/cie_registration_reorder.sv",
  "rtl/cie_registration_divider.sv",
  "rtl/cie_registration.sv",
  "rtl/cie_coord_in.sv",
  "rtl/cie_window.sv",
  "rtl/cie_bank_arbiter.sv",
  "rtl/cie_pixel_select.sv",
  "rtl/cie_lane.sv",
  "rtl/cie_sampling.sv",
  "rtl/cie_result_out.sv",
  "rtl/cie.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.88888,
   "target_ns": 0.88888
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cie_tb",
  "files": [
   "tb/cie_tb_pkg.sv",
   "tb/cie_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +lanes=4",
   "+test=latency",
   "+test=arbitration",
   "+test=backpressure",
   "+test=backpressure +seed=2",
   "+test=edges",
   "+test=ring",
   "+test=pairing",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=resets +seed=3",
   "+test=reset_crossing"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/cie_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/cie_func.sdc"
  ]
 },
 "goal": {
  "figure": "lane_image_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
