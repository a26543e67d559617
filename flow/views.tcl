source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
file mkdir $views_dir
set_thread_count $::env(THREADS)

# one corner a session
# with two corners loaded, the fast view would take the slow corner's clock-to-output
set libraries [dict create ss $slow_lib ff $fast_lib]
set rules [dict create ss max ff min]
read_liberty [dict get $libraries $corner]
read_liberty $::env(MACRO_DIR)/$sram_master.lib
read_db $results_dir/$stage.odb

# constraints
# the driving cells name the slow library, which the fast view must not count into its arcs
set ::clock_tree_built 1
set view_sdc $views_dir/${design_top}_${corner}_view.sdc
set input [open $::env(SDC_FILE)]
set output [open $view_sdc w]
foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $output $line }
}
close $input
close $output
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics and timing model
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $views_dir/${design_top}_$corner.spef
read_spef $views_dir/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib

# views that need no corner
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    write_verilog -remove_cells [concat $fill_masters $tap_master] $views_dir/$design_top.v
}
