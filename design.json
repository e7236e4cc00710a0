{
 "top": "gazelle_fpc",
 "files": [
  "rtl/gazelle_bist_ctrl.sv",
  "rtl/gazelle_byte_stage.sv",
  "rtl/gazelle_clock_gate.sv",
  "rtl/gazelle_coded_packer.sv",
  "rtl/gazelle_freq_model.sv",
  "rtl/gazelle_lane.sv",
  "rtl/gazelle_lane_fifo.sv",
  "rtl/gazelle_neighbor_fetch.sv",
  "rtl/gazelle_passthrough.sv",
  "rtl/gazelle_plane_ram.sv",
  "rtl/gazelle_predictor.sv",
  "rtl/gazelle_range_coder.sv",
  "rtl/gazelle_reg_bridge.sv",
  "rtl/gazelle_reg_file.sv",
  "rtl/gazelle_reset_sync.sv",
  "rtl/gazelle_row_ram.sv",
  "rtl/gazelle_stream_demux.sv",
  "rtl/gazelle_stream_merge.sv",
  "rtl/gazelle_symbol_map.sv",
  "rtl/gazelle_sync_bit.sv",
  "rtl/gazelle_tail_packer.sv",
  "rtl/gazelle_fpc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gazelle_fpc_tb",
  "files": [
   "tb/gazelle_fpc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mbist",
   "+test=mbist_stuck +stuck=g_lane[2].u_lane.u_bank1",
   "+test=mbist_stuck +stuck=g_lane[0].u_lane.u_rowbuf",
   "+test=bist_traffic",
   "+test=bist_wait",
   "+test=resets",
   "+test=backpressure,stall_spacing,tail_boundary",
   "+test=serial",
   "+test=registers",
   "+test=specials",
   "+test=short"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/gazelle_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_values_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}