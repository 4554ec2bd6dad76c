{
 "top": "fgu",
 "files": [
  "build/fgu_eco3/src/rtl/fgu.v",
  "build/fgu_eco3/src/rtl/fgu_bypass.v",
  "build/fgu_eco3/src/rtl/fgu_clock_gate.v",
  "build/fgu_eco3/src/rtl/fgu_complete.v",
  "build/fgu_eco3/src/rtl/fgu_counters.v",
  "build/fgu_eco3/src/rtl/fgu_fadd.v",
  "build/fgu_eco3/src/rtl/fgu_fadd_adder.v",
  "build/fgu_eco3/src/rtl/fgu_fadd_compare.v",
  "build/fgu_eco3/src/rtl/fgu_fadd_lzc.v",
  "build/fgu_eco3/src/rtl/fgu_fadd_unpack.v",
  "build/fgu_eco3/src/rtl/fgu_fmul.v",
  "build/fgu_eco3/src/rtl/fgu_fmul_adder.v",
  "build/fgu_eco3/src/rtl/fgu_fmul_booth.v",
  "build/fgu_eco3/src/rtl/fgu_fmul_tree.v",
  "build/fgu_eco3/src/rtl/fgu_gadd.v",
  "build/fgu_eco3/src/rtl/fgu_gmul.v",
  "build/fgu_eco3/src/rtl/fgu_gmul_tree.v",
  "build/fgu_eco3/src/rtl/fgu_issue.v",
  "build/fgu_eco3/src/rtl/fgu_prefix_adder.v",
  "build/fgu_eco3/src/rtl/fgu_regfile.v",
  "build/fgu_eco3/src/rtl/fgu_rf_sram.v",
  "build/fgu_eco3/src/rtl/fgu_ring.v",
  "build/fgu_eco3/src/rtl/fgu_sync.v"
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
   "build/fgu_eco3/src/tb/fgu_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/fgu_eco3/tests/cases"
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
   "+test=workload",
   "+test=events"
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