{
 "top": "ymir_hzb",
 "files": [
  "rtl/hzb_pkg.sv",
  "rtl/hzb_sync.sv",
  "rtl/hzb_reset_sync.sv",
  "rtl/hzb_clock_gate.sv",
  "rtl/hzb_sram.sv",
  "rtl/hzb_cmd.sv",
  "rtl/hzb_walker.sv",
  "rtl/hzb_meta_cache.sv",
  "rtl/hzb_fetch.sv",
  "rtl/hzb_plane_eval.sv",
  "rtl/hzb_reducer.sv",
  "rtl/hzb_merge.sv",
  "rtl/hzb_wcomb.sv",
  "rtl/hzb_axi.sv",
  "rtl/hzb_ring.sv",
  "rtl/hzb_csr.sv",
  "rtl/ymir_hzb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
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
  "top": "ymir_hzb_tb",
  "files": [
   "tb/hzb_tb_pkg.sv",
   "tb/hzb_tb_l2.sv",
   "tb/hzb_tb_axi_check.sv",
   "tb/hzb_tb_rop.sv",
   "tb/hzb_tb_ring.sv",
   "tb/ymir_hzb_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=plane",
   "+test=raw",
   "+test=edges",
   "+test=conflict",
   "+test=backpressure",
   "+test=back2back",
   "+test=ring",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_both +verilator+rand+reset+2",
   "+test=counters"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/hzb_model.py",
 "macros": [
  "fakeram7_64x21",
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_plane_tiles_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
