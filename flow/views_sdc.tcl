source [file join [file dirname [info script]] setup.tcl]

set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir

# every mode on the finished layout, read as the ECO round reads them
set ::clock_tree_built 1
load_stage 9_eco
read_modes $results_dir/9_eco_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $results_dir/9_eco_$corner.spef }

# constraints as the timer holds them, with port budgets resolved against the tree
foreach mode {func shift capture} {
    write_sdc -mode $mode $work_dir/${design_top}_$mode.written.sdc
}

# the timer's own slacks beside them, which the constraints check reads back from the written files alone
set record [open $work_dir/${design_top}_written_timing.txt w]
foreach scene [lmap scene [sta::scenes] { get_name $scene }] {
    puts $record "$scene\t[format %.4f [worst_slack -max -scene $scene]]\t[format %.4f [worst_slack -min -scene $scene]]"
}
close $record
