source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
set macro_dir $::env(MACRO_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(THREADS)

# run-time macro views
# the Liberty copy lacks the 0.04 ns pin limit that stops repair, and the LEF copy has antenna gate areas
set sram_lib_layout $macro_dir/$sram_master.lib
set sram_lef_layout $macro_dir/$sram_master.lef

proc read_libraries {} {
    global tech_lef cell_lef sram_lef_layout slow_lib fast_lib sram_lib_layout
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_layout
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib_layout
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib_layout
}

proc read_constraints {} {
    global sdc_file platform_dir dont_use
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# test modes
# once the tree is built the shift and capture constraints are timed beside func, each mode at both corners;
# capture is read ahead of shift, because a port budget counts from the mean arrival over every scene that
# has its clock, and in shift scan_clk reaches every register
proc read_modes {{parasitics ""}} {
    global sdc_file slow_lib fast_lib sram_lib_layout
    set_mode func
    read_sdc -mode func $sdc_file
    set_propagated_clock [all_clocks]
    if {$parasitics ne ""} {
        foreach corner {slow fast} { read_spef -name ${corner}_rc [format $parasitics $corner] }
    }
    foreach {mode file} [list capture $::env(CAPTURE_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
        set_mode $mode
        foreach {corner lib} [list slow $slow_lib fast $fast_lib] {
            set spef [expr {$parasitics eq "" ? {} : [list -spef ${corner}_rc]}]
            define_scene ${mode}_$corner -mode $mode -liberty [list $lib $sram_lib_layout] {*}$spef
        }
        read_sdc -mode $mode $file
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc set_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

proc load_stage {stage} {
    global results_dir
    read_libraries
    read_db $results_dir/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
    write_verilog $results_dir/$stage.v
    write_sdc $results_dir/$stage.sdc
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc find_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# scan twin of a flip-flop: dfxtp_2 becomes sdfxtp_2, dfrtp_1 sdfrtp_1, edfxtp_1 sedfxtp_1
proc scan_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix name]} { return "" }
    set twin [[ord::get_db] findMaster ${prefix}s$name]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}
