# design
set design_top pnc
set design_units {
    pnc_ingest pnc_ring pnc_extractor pnc_estimator pnc_angle_store pnc_readout
    pnc_rotator pnc_out_fifo pnc_packer pnc_regs pnc_sequencer pnc_occ
}

# kit
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $kit_lib/sky130_sram_macros/lef/$sram_master.lef
set sram_lib $kit_lib/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# the tie cell beside some cells, and and2_0 beside o21ai, put nitride poly cuts closer than npc.2 allows,
# so both get a site of room on either side at every legalization
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# synthesis
set synth_effort high
# scan flops come in after the floorplan, by swapping each flop for its twin
set synth_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# floorplan
# utilization counts the macros, and the west and east widths are the least that each region gets
set core_utilization 0.55
set max_aspect 1.3
set core_margin 10.0
set west_width 800.0
set east_width 300.0
set side_units {
    west u_ingest* west u_extractor*
    east u_rotator* east u_out_fifo* east u_packer*
}
set column_gap 80.0
set row_channel 150.0
set north_channel 100.0
set south_strip_min 150.0
# an SRAM top edge 0.8 um above a multiple of 6.9 um keeps its pins routable
set sram_row_grid 6.9
set sram_row_offset 0.8
set macro_halo 2.0
set driver_keepout 30.0
set occ_size 100.0

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 100.0
set met5_width 3.2
set met5_pitch 50.0

# routing layers
set min_routing_layer met1
set max_routing_layer met4

# placement
set place_density 0.60
set max_fanout 24

# scan
set scan_enable_port scan_en
