source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $work_dir
set_thread_count $::env(THREADS)

# one corner a session
# a session with both corners can mix the slow corner's delays into the fast model, which hides hold misses
set libraries [dict create ss $slow_lib ff $fast_lib]
read_liberty [dict get $libraries $corner]
read_liberty $::env(MACRO_DIR)/$sram_master.lib
read_db $::env(RESULTS_DIR)/9_eco.odb

# constraints
# the written driving cells name the slow library, whose delays must not reach the fast model's arcs
set model_sdc $work_dir/${design_top}_${mode}_$corner.sdc
set input [open $views_dir/${design_top}_$mode.sdc]
set output [open $model_sdc w]
foreach line [split [read $input] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $output $line }
}
close $input
close $output
read_sdc $model_sdc
read_spef $views_dir/${design_top}_$corner.spef

write_timing_model -library_name ${design_top}_${mode}_$corner $views_dir/${design_top}_${mode}_$corner.lib
