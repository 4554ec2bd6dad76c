{
 "top": "fgu",
 "files": [
  "rtl/fgu.v",
  "rtl/fgu_bypass.v",
  "rtl/fgu_clock_gate.v",
  "rtl/fgu_complete.v",
  "rtl/fgu_counters.v",
  "rtl/fgu_fadd.v",
  "rtl/fgu_fadd_adder.v",
  "rtl/fgu_fadd_compare.v",
  "rtl/fgu_fadd_lzc.v",
  "rtl/fgu_fadd_unpack.v",
  "rtl/fgu_fmul.v",
  "rtl/fgu_fmul_adder.v",
  "rtl/fgu_fmul_booth.v",
  "rtl/fgu_fmul_tree.v",
  "rtl/fgu_gadd.v",
  "rtl/fgu_gmul.v",
  "rtl/fgu_gmul_tree.v",
  "rtl/fgu_issue.v",
  "rtl/fgu_prefix_adder.v",
  "rtl/fgu_regfile.v",
  "rtl/fgu_rf_sram.v",
  "rtl/fgu_ring.v",
  "rtl/fgu_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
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
  "top": "fgu_tb",
  "files": [
   "tb/fgu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "seconds": 20,
  "plusargs": [
   "+test=pipes",
   "+test=bypass",
   "+test=loads",
   "+test=traps",
   "+test=config",
   "+test=ring",
   "+test=resets",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fgu_ops.c",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fgu_func.sdc",
   "constraints/fgu_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ops_per_kcycle",
  "claimed": 1000
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A 64-b microprocessor with multimedia support, IEEE Journal of Solid-State Circuits, 1995, section III-D"
  ]
 }
}