{
 "top": "opp_slice",
 "files": [
  "rtl/opp_pkg.sv",
  "rtl/opp_aon.sv",
  "rtl/opp_arrival_store.sv",
  "rtl/opp_backtrace.sv",
  "rtl/opp_bus_pipe.sv",
  "rtl/opp_cand_port.sv",
  "rtl/opp_clamp.sv",
  "rtl/opp_clock_gate.sv",
  "rtl/opp_core.sv",
  "rtl/opp_group_select.sv",
  "rtl/opp_intake.sv",
  "rtl/opp_late_select.sv",
  "rtl/opp_literal_compare.sv",
  "rtl/opp_literal_slice.sv",
  "rtl/opp_merge.sv",
  "rtl/opp_merge_literal.sv",
  "rtl/opp_merge_slice.sv",
  "rtl/opp_pricing.sv",
  "rtl/opp_rank_compare.sv",
  "rtl/opp_ring_node.sv",
  "rtl/opp_seq_port.sv",
  "rtl/opp_sequencer.sv",
  "rtl/opp_slice.sv",
  "rtl/opp_sram_128x64.sv",
  "rtl/opp_sram_256x128.sv",
  "rtl/opp_sram_256x32.sv",
  "rtl/opp_sram_64x256.sv",
  "rtl/opp_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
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
  "top": "opp_slice_tb",
  "files": [
   "tb/opp_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 5,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=lanes +then=residue",
   "+test=prices",
   "+test=mixed +then=adversarial",
   "+test=alloc +then=readahead",
   "+test=literals",
   "+test=blocks",
   "+test=registers",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset +verilator+rand+reset+1",
   "+test=sweep",
   "+test=power"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/opp_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_slot",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
