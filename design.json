{
 "top": "pnc",
 "files": [
  "rtl/pnc_sync.v",
  "rtl/pnc_reset_sync.v",
  "rtl/pnc_reset_stage.v",
  "rtl/pnc_clock_gate.v",
  "rtl/pnc_leaf_gate.v",
  "rtl/pnc_gated_register.v",
  "rtl/pnc_clock_mux.v",
  "rtl/pnc_occ.v",
  "rtl/pnc_sram.v",
  "rtl/pnc_regs.v",
  "rtl/pnc_ingest.v",
  "rtl/pnc_ring.v",
  "rtl/pnc_sincos.v",
  "rtl/pnc_fir.v",
  "rtl/pnc_cordic.v",
  "rtl/pnc_extractor.v",
  "rtl/pnc_sequencer.v",
  "rtl/pnc_estimator.v",
  "rtl/pnc_angle_store.v",
  "rtl/pnc_readout.v",
  "rtl/pnc_rotator.v",
  "rtl/pnc_out_fifo.v",
  "rtl/pnc_packer.v",
  "rtl/pnc.v"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 9.091,
   "target_ns": 9.091
  },
  {
   "port": "out_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "reg_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "out_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pnc_tb",
  "files": [
   "tb/pnc_axis_monitor.sv",
   "tb/pnc_reg_monitor.sv",
   "tb/pnc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=profiles",
   "+test=separate",
   "+test=modulation",
   "+test=lane3",
   "+test=settings",
   "+test=tready_ok",
   "+test=tready_over",
   "+test=registers",
   "+test=resets",
   "+test=out_resets",
   "+test=shift"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/pnc_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc",
   "constraints/electrical.sdc",
   "constraints/ports.sdc",
   "constraints/crossings.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 4.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}