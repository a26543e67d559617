# usage: PNR checks/gate_timing.tcl
# env: GATE_REPORT (output); the stage's results as the flow leaves them
source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
load_stage 9_eco
read_modes $results_dir/9_eco_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $results_dir/9_eco_$corner.spef }

# the enable pins of the leaf gates
set pins {}
foreach gate [leaf_gates] { lappend pins [get_pins "[$gate getName]/GATE"] }
if {[llength $pins] == 0} {
    puts "FAIL gates: no leaf gate in the layout"
    exit 1
}

set report [open $::env(GATE_REPORT) w]
puts $report "mode\tcheck\tcorner\tslack_ns\tendpoint\tstartpoint"
set failures 0
foreach mode {func capture} {
    set_mode $mode
    foreach {check delay corner} {setup max slow hold min fast} {
        set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "FAIL $mode $check: no timed path to a leaf gate's enable"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts $report [format "%s\t%s\t%s\t%.3f\t%s\t%s" $mode $check $corner $slack \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        puts "$mode $check at $corner: [format %.3f $slack] ns"
        if {$slack < 0} { incr failures }
        report_checks -to $pins -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 3 > [file rootname $::env(GATE_REPORT)]_${mode}_$check.rpt
    }
}
close $report
if {$failures} { exit 1 }
