source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

# taps
# the halo keeps rows off the macro edges; rows in the gaps and channels stay wide enough for taps
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
# met4 straps serve the cell rows only, since the macros block met4, and met5 crosses the whole die
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# the SRAM supply rings are met4 columns at both sides, reached by vias from the met5 straps above them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
