{
 "top": "pnc",
 "files": [
  "build/eco14/src/rtl/pnc_sync.v",
  "build/eco14/src/rtl/pnc_reset_sync.v",
  "build/eco14/src/rtl/pnc_reset_stage.v",
  "build/eco14/src/rtl/pnc_clock_gate.v",
  "build/eco14/src/rtl/pnc_leaf_gate.v",
  "build/eco14/src/rtl/pnc_gated_register.v",
  "build/eco14/src/rtl/pnc_fifo_entry.v",
  "build/eco14/src/rtl/pnc_clock_mux.v",
  "build/eco14/src/rtl/pnc_occ.v",
  "build/eco14/src/rtl/pnc_sram.v",
  "build/eco14/src/rtl/pnc_regs.v",
  "build/eco14/src/rtl/pnc_ingest.v",
  "build/eco14/src/rtl/pnc_ring.v",
  "build/eco14/src/rtl/pnc_sincos.v",
  "build/eco14/src/rtl/pnc_fir.v",
  "build/eco14/src/rtl/pnc_cordic.v",
  "build/eco14/src/rtl/pnc_extractor.v",
  "build/eco14/src/rtl/pnc_sequencer.v",
  "build/eco14/src/rtl/pnc_estimator.v",
  "build/eco14/src/rtl/pnc_angle_store.v",
  "build/eco14/src/rtl/pnc_readout.v",
  "build/eco14/src/rtl/pnc_rotator.v",
  "build/eco14/src/rtl/pnc_out_fifo.v",
  "build/eco14/src/rtl/pnc_packer.v",
  "build/eco14/src/rtl/pnc.v"
 ],
 "inc": [
  "build/eco14/src/rtl"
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
   "build/eco14/src/tb/pnc_axis_monitor.sv",
   "build/eco14/src/tb/pnc_reg_monitor.sv",
   "build/eco14/src/tb/pnc_tb.sv"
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
