# usage: PNR checks/view_constraints.tcl
# env: VIEW_MODE, VIEWS_DIR, VIEWS_WORK, RESULTS_DIR, REPORTS_DIR, MACRO_DIR, SDC_FILE, SHIFT_SDC_FILE,
# CAPTURE_SDC_FILE, VIEW_REPORT
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {VIEW_MODE VIEWS_DIR VIEWS_WORK VIEW_REPORT SDC_FILE SHIFT_SDC_FILE CAPTURE_SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set view_sdc $views_dir/${design_top}_$mode.sdc
set written_timing $::env(VIEWS_WORK)/${design_top}_written_timing.txt
foreach path [list $view_sdc $written_timing $views_dir/${design_top}_ss.spef $views_dir/${design_top}_ff.spef] {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}

# the writer's slacks of this mode
# func is the first mode of the flow's session, whose scenes carry the corners' names alone
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set expected [dict create]
set input [open $written_timing]
foreach line [split [read $input] \n] {
    lassign [split $line \t] scene setup hold
    if {[regexp "^${prefix}(slow|fast)\$" $scene -> corner]} {
        dict set expected setup/$corner $setup
        dict set expected hold/$corner $hold
    }
}
close $input
if {[dict size $expected] != 4} {
    puts "FAIL inputs: $written_timing has [dict size $expected] of the four slacks of $mode"
    exit 1
}

# reasons of the source
# a reason is the comment block above a run of commands that holds an exception
set exception_commands {
    set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups
}
set source_file [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) capture $::env(CAPTURE_SDC_FILE)] $mode]
set source_reasons {}
set block {}
set block_open 1
set text ""
set input [open $source_file]
foreach line [split [read $input] \n] {
    set trimmed [string trim $line]
    if {$text eq ""} {
        if {$trimmed eq ""} {
            set block {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            if {!$block_open} { set block {} }
            set block_open 1
            lappend block $trimmed
            continue
        }
    }
    append text $line \n
    if {![info complete $text] || [regexp {\\\n$} $text]} continue
    set block_open 0
    if {[lindex [regexp -inline {^\s*(\S+)} $text] 1] in $exception_commands} {
        foreach comment $block { if {$comment ni $source_reasons} { lappend source_reasons $comment } }
    }
    set text ""
}
close $input

# reasons and sourcing of the view
# every exception and case analysis must stand right under a comment block that holds a reason of the source,
# every reason must arrive, every clock must be propagated, and no command may read another file
set exceptions 0
set unreasoned {}
set clocks {}
set propagated {}
set view_comments {}
set block {}
set text ""
set line_number 0
set input [open $view_sdc]
foreach line [split [read $input] \n] {
    incr line_number
    if {$text eq ""} {
        set start $line_number
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            set block {}
            continue
        }
        if {[string index $trimmed 0] eq "#"} {
            lappend block $trimmed
            lappend view_comments $trimmed
            continue
        }
    }
    append text $line \n
    if {![info complete $text] || [regexp {\\\n$} $text]} continue
    set command [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$command in {source read_sdc include}} {
        puts "FAIL view constraints: $view_sdc line $start reads another file: [string trim $text]"
        exit 1
    }
    if {$command eq "create_clock"} { regexp {\-name\s+(\S+)} $text -> clock; lappend clocks $clock }
    if {$command eq "set_propagated_clock"} {
        foreach {-> names} [regexp -all -inline {get_clocks\s+\{([^\}]*)\}} $text] { lappend propagated {*}$names }
    }
    if {$command in $exception_commands} {
        incr exceptions
        if {![llength [lmap comment $block { expr {$comment in $source_reasons ? $comment : [continue]} }]]} {
            lappend unreasoned "line $start [string trim [string map {\\\n { }} $text]]"
        }
    }
    set block {}
    set text ""
}
close $input
set lost [lmap comment $source_reasons { expr {$comment in $view_comments ? [continue] : $comment} }]
if {[llength $lost]} {
    puts "FAIL view constraints: [llength $lost] reasons of $source_file are missing from $view_sdc, such as '[lindex $lost 0]'"
    exit 1
}
if {[llength $unreasoned]} {
    puts "FAIL view constraints: [llength $unreasoned] of $exceptions exceptions in $view_sdc have no reason, such as [lindex $unreasoned 0]"
    exit 1
}
set ideal [lmap clock $clocks { expr {$clock in $propagated ? [continue] : $clock} }]
if {![llength $clocks] || [llength $ideal]} {
    puts "FAIL view constraints: $view_sdc has [llength $clocks] clocks, of which [join $ideal {, }] not propagated"
    exit 1
}
if {!$exceptions} {
    puts "FAIL view constraints: $view_sdc holds no exception or case analysis"
    exit 1
}

# no procedure or variable of the source is defined here, so a constraint that needs one fails to read
read_libraries
read_db $results_dir/9_eco.odb
if {[catch {read_sdc $view_sdc} message]} {
    puts "FAIL view constraints: $view_sdc does not read alone: $message"
    exit 1
}
# written again, the constraints must come out as the timer first wrote them, comments apart
set rewritten $::env(VIEWS_WORK)/${design_top}_$mode.rewritten.sdc
write_sdc $rewritten
set differences 0
set texts {}
foreach path [list $::env(VIEWS_WORK)/${design_top}_$mode.written.sdc $rewritten] {
    set input [open $path]
    lappend texts [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*(#|$)}]
    close $input
}
set counts [dict create]
foreach text $texts step {1 -1} {
    foreach line $text { dict incr counts $line $step }
}
dict for {line count} $counts {
    if {$count == 0} continue
    if {$differences < 5} { puts "view constraints: [expr {$count > 0 ? {written but not read back} : {read back but not written}}]: $line" }
    incr differences [expr {abs($count)}]
}

read_spef -corner slow $views_dir/${design_top}_ss.spef
read_spef -corner fast $views_dir/${design_top}_ff.spef

set failures 0
set output [open $::env(VIEW_REPORT) w]
puts $output "propagated_clocks\t[join $clocks { }]"
puts $output "exceptions_with_reasons\t$exceptions"
puts $output "lines_differing_from_the_written_file\t$differences"
puts $output "figure\twriter_ns\tview_ns"
foreach check {setup hold} delay {max min} {
    foreach corner {slow fast} {
        set found [worst_slack -$delay -scene $corner]
        set flow [dict get $expected $check/$corner]
        puts $output "${check}_slack_${corner}\t$flow\t[format %.4f $found]"
        # both sides are rounded to 0.1 ps
        if {abs($found - $flow) > 0.0001} {
            puts "FAIL view constraints: $mode $check slack at $corner is [format %.4f $found] ns with the view, $flow ns when written"
            incr failures
        }
    }
}
close $output
if {$differences} {
    puts "FAIL view constraints: $mode reads back with $differences lines unlike the timer's written file"
    incr failures
}
if {$failures} { exit 1 }
puts "view constraints: $mode reads alone and gives the writer's four worst slacks"
