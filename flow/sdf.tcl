source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set corner $::env(SDF_CORNER)
set stage $::env(SDF_STAGE)
set_thread_count $::env(THREADS)

# one corner a session, with the wires extracted at that corner
set libraries [dict create ss $slow_lib ff $fast_lib]
set extractions [dict create ss slow ff fast]
if {![dict exists $libraries $corner]} { error "sdf: corner $corner is not one of [dict keys $libraries]" }
set spef $results_dir/${stage}_[dict get $extractions $corner].spef
if {![file exists $spef]} { error "sdf: $spef is missing" }
read_liberty [dict get $libraries $corner]
read_liberty $::env(MACRO_DIR)/$sram_master.lib
read_db $results_dir/$stage.odb

# drivers and loads at the ports, and no case analysis, so that the arcs of every mode get delays
read_sdc [file join [file dirname [info script]] .. constraints electrical.sdc]
read_spef $spef

set sdf_options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : {}}]
write_sdf -digits 4 {*}$sdf_options $::env(SDF_FILE)
