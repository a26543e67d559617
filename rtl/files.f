rtl/pnc_sync.v
rtl/pnc_reset_sync.v
rtl/pnc_reset_stage.v
rtl/pnc_clock_gate.v
rtl/pnc_leaf_gate.v
rtl/pnc_gated_register.v
rtl/pnc_clock_mux.v
rtl/pnc_occ.v
rtl/pnc_sram.v
rtl/pnc_regs.v
rtl/pnc_ingest.v
rtl/pnc_ring.v
rtl/pnc_sincos.v
rtl/pnc_fir.v
rtl/pnc_cordic.v
rtl/pnc_extractor.v
rtl/pnc_sequencer.v
rtl/pnc_estimator.v
rtl/pnc_angle_store.v
rtl/pnc_readout.v
rtl/pnc_rotator.v
rtl/pnc_out_fifo.v
rtl/pnc_packer.v
rtl/pnc.v
