{
 "top": "minette_dup",
 "files": [
  "rtl/dup_pkg.sv",
  "rtl/dup_clock_gate.sv",
  "rtl/dup_config.sv",
  "rtl/dup_group_alloc.sv",
  "rtl/dup_group_bank.sv",
  "rtl/dup_lane.sv",
  "rtl/dup_merger.sv",
  "rtl/dup_pending_alloc.sv",
  "rtl/dup_pending_bank.sv",
  "rtl/dup_relay.sv",
  "rtl/dup_reset_sync.sv",
  "rtl/dup_spill.sv",
  "rtl/dup_sram_256x128.sv",
  "rtl/dup_sram_256x32.sv",
  "rtl/minette_dup.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9,
   "target_ns": 0.9
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "minette_dup_tb",
  "files": [
   "tb/minette_dup_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=rtt",
   "+test=reset",
   "+test=backpressure",
   "+test=directed_pending",
   "+test=directed_group",
   "+test=random",
   "+test=random +seed=2 +ready=stalls",
   "+test=smoke",
   "+test=directed_retire +hold_status=400",
   "+test=models +idle_start=300 +hold_marks=600",
   "+test=sweeper"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/minette_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
