# usage: PNR checks/macro_read.tcl
# env: MACRO_READ_REPORT (output); the stage's results as the flow leaves them
source [file join [file dirname [info script]] .. flow setup.tcl]

set macro_count 14
set skew_limit 0.6

# inputs
set database $results_dir/9_eco.odb
set parasitics [dict create slow $results_dir/9_eco_slow.spef fast $results_dir/9_eco_fast.spef]
foreach path [concat $tech_lef $cell_lef $sram_lef_layout $slow_lib $fast_lib $sram_lib_layout $sdc_file \
    $::env(CAPTURE_SDC_FILE) $database [dict values $parasitics]] {
    if {![file exists $path] || [file size $path] == 0} {
        puts "FAIL inputs: $path is missing or empty"
        exit 1
    }
}

# func and capture at both corners
# Shift is left out. There scan_en holds every flop on its scan input, so no flop takes the read
# data, and the sdfxtp D check, which has no condition on SCE, would only time a path that never
# captures, at half of scan_clk's 40 ns.
set ::clock_tree_built 1
load_stage 9_eco
set_mode func
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -name ${corner}_rc [dict get $parasitics $corner] }
set_mode capture
foreach {corner lib} [list slow $slow_lib fast $fast_lib] {
    define_scene capture_$corner -mode capture -liberty [list $lib $sram_lib_layout] -spef ${corner}_rc
}
read_sdc -mode capture $::env(CAPTURE_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
foreach corner {slow fast} { read_spef -corner $corner [dict get $parasitics $corner] }
set scenes {func {slow fast} capture {capture_slow capture_fast}}

# macros and their read ports
set macros [get_cells -hierarchical * -filter "ref_name == $sram_master"]
if {[llength $macros] != $macro_count} {
    puts "FAIL macros: [llength $macros] instances of $sram_master, not $macro_count"
    exit 1
}
set failures 0
set ports {}
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
        if {![regexp {/dout([0-9]+)\[} [get_full_name $pin] -> port]} continue
        dict lappend found $port $pin
    }
    if {[dict size $found] == 0} {
        puts "FAIL $macro: no read data output has a load"
        incr failures
        continue
    }
    dict for {port pins} $found { lappend ports [list $macro $port $pins] }
}

# worst setup at ss and hold at ff per read port and mode
proc worst_path {pins delay scene} {
    return [find_timing_paths -through $pins -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

set results {}
foreach entry $ports {
    lassign $entry macro port pins
    # an antenna diode on a read data net ends no path, so it is no capture pin (R14i has one)
    set structural {}
    foreach pin [get_fanout -from $pins -endpoints_only] {
        if {[string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend structural [get_full_name $pin]
    }
    dict for {mode pair} $scenes {
        set_mode $mode
        lassign $pair slow fast
        set setup [worst_path $pins max $slow]
        set hold [worst_path $pins min $fast]
        if {[llength $setup] == 0 || [llength $hold] == 0} {
            puts "FAIL $macro dout$port $mode: no timed path to a capture flop"
            incr failures
            continue
        }
        set timed [lsort -unique [lmap path $setup { get_full_name [get_property $path endpoint] }]]
        set untimed [lmap pin $structural { expr {$pin in $timed ? [continue] : $pin} }]
        if {[llength $untimed] > 0} {
            puts "FAIL $macro dout$port $mode: [llength $untimed] of [llength $structural] capture pins have no timed path, first [lindex $untimed 0]"
            incr failures
        }
        set clock_pins [lsort -unique [lmap path $setup { get_full_name [get_property $path endpoint_clock_pin] }]]
        set worst_setup [lindex $setup 0]
        set worst_hold [lindex $hold 0]
        dict set results [list $macro $port $mode] [dict create \
            clock [get_name [get_property $worst_setup endpoint_clock]] clock_pins $clock_pins \
            setup [get_property $worst_setup slack] setup_end [get_full_name [get_property $worst_setup endpoint]] \
            hold [get_property $worst_hold slack] hold_end [get_full_name [get_property $worst_hold endpoint]]]
    }
}

# worst paths in full
set report_base [file rootname $::env(MACRO_READ_REPORT)]
set all_pins [concat {*}[lmap entry $ports { lindex $entry 2 }]]
dict for {mode pair} $scenes {
    set_mode $mode
    lassign $pair slow fast
    report_checks -through $all_pins -path_delay max -scenes $slow -format full_clock_expanded -digits 3 > ${report_base}_${mode}_setup.rpt
    report_checks -through $all_pins -path_delay min -scenes $fast -format full_clock_expanded -digits 3 > ${report_base}_${mode}_hold.rpt
}

# skew
# the rising edge's latest arrival at the macro's clock pin and at each capture flop's, without the
# analysis derates, as the clock report measures the tree; the falling edge that launches the read is
# reported beside it, since the tree need not pass both edges alike
proc edge_arrival {pin clock edge scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[string first "($clock $edge)" $line] != 0} continue
        foreach {transition times} [lrange $line 2 end] {
            if {[scan $times %f:%f early late] == 2} { return $late }
        }
    }
    return ""
}

dict for {mode pair} $scenes {
    set_mode $mode
    unset_timing_derate
}
if {[dict size $results] == 0} {
    puts "FAIL macro-read: no read path of any macro was timed"
    exit 1
}
proc ns {value} {
    if {$value eq ""} { return - }
    return [format %.3f $value]
}

set report [open $::env(MACRO_READ_REPORT) w]
puts $report "database\t$database"
puts $report "parasitics\t[dict get $parasitics slow] [dict get $parasitics fast]"
puts $report "constraints\tfunc $sdc_file, capture $::env(CAPTURE_SDC_FILE)"
puts $report "libraries\t$slow_lib $fast_lib $sram_lib_layout"
puts $report [join {macro port mode flops setup_ss_ns hold_ff_ns skew_ss_ns skew_ff_ns macro_rise_ss_ns macro_fall_ss_ns flops_ss_ns setup_endpoint hold_endpoint} \t]
set worst [dict create setup "" hold "" skew ""]
dict for {key figures} $results {
    lassign $key macro port mode
    lassign [dict get $scenes $mode] slow fast
    set_mode $mode
    set clock [dict get $figures clock]
    set clock_pin [get_pins $macro/clk$port]
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set skews {}
    set arrivals {"" "" "" ""}
    foreach scene [list $slow $fast] {
        set macro_arrival [edge_arrival $clock_pin $clock ^ $scene]
        set flop_arrivals {}
        foreach pin [dict get $figures clock_pins] {
            set arrival [edge_arrival [get_pins $pin] $clock ^ $scene]
            if {$arrival eq ""} {
                puts "FAIL $macro dout$port $mode: $clock does not reach $pin"
                incr failures
                continue
            }
            lappend flop_arrivals $arrival
        }
        if {$macro_arrival eq "" || [llength $flop_arrivals] == 0} {
            puts "FAIL $macro dout$port $mode: no arrival of $clock at the macro's clock pin or at its capture flops"
            incr failures
            lappend skews ""
            continue
        }
        set early [tcl::mathfunc::min {*}$flop_arrivals]
        set late [tcl::mathfunc::max {*}$flop_arrivals]
        lappend skews [expr {max(abs($macro_arrival - $early), abs($macro_arrival - $late))}]
        if {$scene eq $slow} {
            set fall [edge_arrival $clock_pin $clock v $scene]
            if {$fall ne ""} { set fall [expr {$fall - $half_period}] }
            set arrivals [list $macro_arrival $fall $early $late]
        }
    }
    lassign $skews skew_slow skew_fast
    set setup [dict get $figures setup]
    set hold [dict get $figures hold]
    lassign $arrivals macro_arrival fall early late
    puts $report [join [list $macro dout$port $mode [llength [dict get $figures clock_pins]] [ns $setup] [ns $hold] \
        [ns $skew_slow] [ns $skew_fast] [ns $macro_arrival] [ns $fall] "[ns $early]-[ns $late]" \
        [dict get $figures setup_end] [dict get $figures hold_end]] \t]
    foreach {name value} [list setup $setup hold $hold] {
        if {[dict get $worst $name] eq "" || $value < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $value "$macro $mode"]
        }
        if {$value < 0} {
            puts "FAIL $macro dout$port $mode: $name slack [format %.3f $value] ns"
            incr failures
        }
    }
    foreach value $skews corner {ss ff} {
        if {$value eq ""} continue
        if {[dict get $worst skew] eq "" || $value > [lindex [dict get $worst skew] 0]} {
            dict set worst skew [list $value "$macro $mode $corner"]
        }
        if {$value > $skew_limit} {
            puts "FAIL $macro dout$port $mode: skew [format %.3f $value] ns at $corner, limit $skew_limit"
            incr failures
        }
    }
}

set checked [llength [lsort -unique [lmap key [dict keys $results] { lindex $key 0 }]]]
set text "$checked of $macro_count macros"
foreach {name label} {setup "setup at ss" hold "hold at ff" skew "skew"} {
    if {[dict get $worst $name] eq ""} continue
    lassign [dict get $worst $name] value where
    append text ", $label [ns $value] ns ($where)"
}
append text ", skew limit $skew_limit ns"
if {$checked != $macro_count} { incr failures }
if {$failures} {
    puts "FAIL macro-read: $text"
    puts $report "# FAIL macro-read: $text"
    close $report
    exit 1
}
puts "PASS macro-read: $text"
puts $report "# PASS macro-read: $text"
close $report
