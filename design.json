{
 "top": "vc_cluster",
 "files": [
  "rtl/vc_alu.sv",
  "rtl/vc_clock_gate.sv",
  "rtl/vc_cluster.sv",
  "rtl/vc_config.sv",
  "rtl/vc_datapath.sv",
  "rtl/vc_exchange.sv",
  "rtl/vc_ir.sv",
  "rtl/vc_link_in.sv",
  "rtl/vc_link_out.sv",
  "rtl/vc_mul.sv",
  "rtl/vc_regfile.sv",
  "rtl/vc_reset_sync.sv",
  "rtl/vc_ring_node.sv",
  "rtl/vc_scratchpad.sv",
  "rtl/vc_sram_256x32.sv",
  "rtl/vc_sram_256x64.sv",
  "rtl/vc_srf_arbiter.sv",
  "rtl/vc_srf_bank.sv",
  "rtl/vc_stream.sv",
  "rtl/vc_stream_in.sv",
  "rtl/vc_stream_out.sv",
  "rtl/vc_stream_region.sv",
  "rtl/vc_switch_port.sv",
  "rtl/vc_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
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
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "vc_cluster_tb",
  "files": [
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeram7_256x32.sv",
   "tb/vc_cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fir",
   "+test=peak",
   "+test=units",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=exchange +xnet=hold",
   "+test=exchange +xnet=free",
   "+test=ring",
   "+test=resets",
   "+test=streams",
   "+test=link"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/vc_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/vc_cluster.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}