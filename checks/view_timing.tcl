# usage: PNR checks/view_timing.tcl
# env: VIEW_SIDE (layout or model), VIEW_CORNER (ss ff), VIEW_MODE, VIEWS_DIR, VIEWS_WORK, RESULTS_DIR, MACRO_DIR,
# VIEW_TABLE (port slacks of the layout side), VIEW_REPORT (model side), VIEW_TOLERANCE (ns, model side)
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {VIEW_SIDE VIEW_CORNER VIEW_MODE VIEWS_DIR VIEWS_WORK VIEW_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set side $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir
set model $views_dir/${design_top}_${mode}_$corner.lib
set view_sdc $views_dir/${design_top}_$mode.sdc
set spef $views_dir/${design_top}_$corner.spef
set inputs [list $view_sdc $spef]
if {$side eq "model"} { lappend inputs $model $views_dir/$design_top.v }
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}

# the design under test
# the layout side is the routed database with the corner's parasitics; the model side is one instance
# of the model's cell, with the block's own port names
if {$side eq "layout"} {
    set libraries [dict create ss $slow_lib ff $fast_lib]
    read_liberty [dict get $libraries $corner]
    read_liberty $::env(MACRO_DIR)/$sram_master.lib
    read_db $::env(RESULTS_DIR)/9_eco.odb
} elseif {$side eq "model"} {
    read_liberty $model
    set input [open $views_dir/$design_top.v]
    set netlist [read $input]
    close $input
    if {![regexp "module $design_top \\((\[^)\]*)\\);" $netlist header ports]} {
        puts "FAIL inputs: no port list in $views_dir/$design_top.v"
        exit 1
    }
    set declarations ""
    foreach line [split [string range $netlist [expr {[string first $header $netlist] + [string length $header]}] end] \n] {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            append declarations \n $line
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    set ports [lmap port [split $ports ,] { string trim $port }]
    set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ",\n    "]
    set wrapper $work_dir/${design_top}_model_check.v
    set output [open $wrapper w]
    puts $output "module ${design_top}_model_check ([join $ports {, }]);$declarations"
    puts $output "  $design_top u_block (\n    $connections);\nendmodule"
    close $output
    read_verilog $wrapper
    link_design ${design_top}_model_check
} else {
    puts "FAIL inputs: side $side is not layout or model"
    exit 1
}

# constraints
# the view's constraints, with each port budget taken from the clock at the port rather than at a register
# inside, and without the driving cells, as the model was written; the model side also leaves out what
# names the inside of the block or its library cells, while the design-wide derates act on the model's arcs
set check_sdc $work_dir/${design_top}_${mode}_${corner}_$side.check.sdc
set port_clocks [dict create]
set input [open $view_sdc]
set output [open $check_sdc w]
set text ""
foreach line [split [read $input] \n] {
    append text $line \n
    if {![info complete $text] || [regexp {\\\n$} $text]} continue
    set command [string trim $text]
    set text ""
    if {[regexp {^set_driving_cell\s} $command]} continue
    regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
    if {[regexp {^set_(?:input|output)_delay\s.*-clock \[get_clocks \{([^\}]*)\}\].*\[get_ports \{([^\}]*)\}\]$} $command -> clock port]} {
        dict set port_clocks $port $clock 1
    }
    if {$side eq "model" && [regexp {get_(pins|cells|nets|lib_cells)\s} $command]} continue
    puts $output $command
}
close $input
close $output
read_sdc $check_sdc
if {$side eq "layout"} { read_spef $spef }

# worst setup and hold slack of every data port, for each edge at the port
# the rising and falling data edges are compared apart, since the worse of the two hides an error in the other; a path between the port's own clock and the same clock at a register is a clocked check, which the model
# must reproduce; a path that starts or ends on another clock, or on no clock, is bound by an exception
# instead (crossing bounds, reset release), and the model leaves out exceptions with -to
proc port_slack {port direction delay edge} {
    global port_clocks
    set name [get_name $port]
    set own [expr {[dict exists $port_clocks $name] ? [dict keys [dict get $port_clocks $name]] : {}}]
    set end [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set worst [dict create clocked "" crossing ""]
    foreach path [find_timing_paths $end $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set other [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        set other [expr {$other eq "" ? "" : [get_name $other]}]
        set class [expr {[llength $own] == 1 && $other eq $own ? "clocked" : "crossing"}]
        set found [dict get $worst $class]
        if {$found eq "" || $slack < $found} { dict set worst $class $slack }
    }
    return $worst
}

set slacks [dict create]
foreach port [lsort -command {apply {{a b} { string compare [get_name $a] [get_name $b] }}} [concat [all_inputs] [all_outputs]]] {
    set name [get_name $port]
    if {$name in {core_clk out_clk reg_clk scan_clk}} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            dict for {class slack} [port_slack $port $direction $delay $edge] {
                dict set slacks "$name $edge" $check/$class $slack
            }
        }
    }
}

set port_count [expr {[dict size $slacks] / 2}]

# clock insertion at each clock pin
# the model holds the earliest and latest arrival at the block's sinks without derates, for a clock edge of
# no slew at the pin, so the layout is read the same way; a clock that reaches no register is left out
set port_clock_names [lmap clock [all_clocks] {
    expr {[llength [get_property $clock sources]] ? [get_name $clock] : [continue]}
}]
if {$side eq "layout"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach clock $port_clock_names {
        set report [file join $work_dir ${design_top}_${mode}_${corner}_$clock.latency.txt]
        report_clock_latency -clock $clock -digits 4 > $report
        set input [open $report]
        set text [read $input]
        close $input
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge\\s.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+latency" $text -> early late]} {
                puts "FAIL view timing: no $edge latency of $clock in $report"
                exit 1
            }
            dict set slacks "$clock $edge" early/insertion $early
            dict set slacks "$clock $edge" late/insertion $late
        }
    }
} else {
    set input [open $model]
    set library [read $input]
    close $input
    foreach clock $port_clock_names {
        set start [string first "pin(\"$clock\")" $library]
        set end [string first "pin(" $library [expr {$start + 1}]]
        set block [string range $library $start [expr {$end < 0 ? "end" : $end}]]
        foreach {check type} {early min_clock_tree_path late max_clock_tree_path} {
            foreach edge {rise fall} {
                if {$start < 0 || ![regexp "timing_type : $type;.*?cell_$edge\\(\[^)\]*\\)\\s*.\\s*values\\(\"(-?\[0-9.\]+)\[,\"\]" $block -> value]} {
                    puts "FAIL view timing: $model has no $type $edge at $clock"
                    exit 1
                }
                dict set slacks "$clock $edge" $check/insertion $value
            }
        }
    }
}

if {$side eq "layout"} {
    set output [open $::env(VIEW_TABLE) w]
    dict for {name checks} $slacks {
        dict for {check slack} $checks { puts $output "$name\t$check\t[expr {$slack eq {} ? {-} : [format %.4f $slack]}]" }
    }
    close $output
    puts "view timing: $port_count ports of the layout, both edges, and [llength $port_clock_names] clocks at $corner in $mode"
    exit 0
}

# comparison with the layout
# clocked checks must agree within the tolerance; checks bound by an exception are reported beside them
set tolerance $::env(VIEW_TOLERANCE)
set input [open $::env(VIEW_TABLE)]
set layout [dict create]
foreach line [split [string trim [read $input]] \n] {
    lassign [split $line \t] name check slack
    dict set layout $name $check $slack
}
close $input

set failures {}
set counts [dict create clocked 0 crossing 0 insertion 0]
set worst [dict create]
set rows {}
set one_sided {}
dict for {name checks} $layout {
    dict for {check expected} $checks {
        lassign [split $check /] kind class
        set found [expr {[dict exists $slacks $name $check] ? [dict get $slacks $name $check] : "missing"}]
        if {$found eq ""} { set found "-" } elseif {$found ne "missing"} { set found [format %.4f $found] }
        if {$expected eq "-" || $found eq "-" || $found eq "missing"} {
            if {$expected eq $found} continue
            # the model drops exception-bound paths, so a crossing check on one side alone is reported, not failed
            if {$class eq "crossing"} {
                lappend one_sided "$name $kind (crossing): layout $expected, model $found"
            } else {
                lappend failures "$name $kind ($class): layout $expected, model $found"
            }
            continue
        }
        dict incr counts $class
        set difference [expr {$found - $expected}]
        if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $name]
        }
        lappend rows [list $name $kind $class $expected $found $difference]
        if {$class ne "crossing" && abs($difference) > $tolerance} {
            lappend failures "$name $kind: layout [format %.3f $expected] ns, model [format %.3f $found] ns"
        }
    }
}
dict for {name checks} $slacks {
    if {![dict exists $layout $name]} { lappend failures "$name: in the model only" }
}

set output [open $::env(VIEW_REPORT) w]
puts $output "model\t[file tail $model]"
puts $output "corner\t$corner"
puts $output "mode\t$mode"
puts $output "port_edges\t[dict size $layout]"
puts $output "clocked_checks\t[dict get $counts clocked]"
puts $output "crossing_checks\t[dict get $counts crossing]"
puts $output "insertion_values\t[dict get $counts insertion]"
puts $output "tolerance_ns\t$tolerance"
foreach check {setup/clocked hold/clocked early/insertion late/insertion setup/crossing hold/crossing} {
    if {![dict exists $worst $check]} {
        puts $output "worst_[string map {/ _} $check]_difference_ns\t-"
        continue
    }
    lassign [dict get $worst $check] difference name
    puts $output "worst_[string map {/ _} $check]_difference_ns\t[format %.4f $difference]\t$name"
}
puts $output "crossing_checks_on_one_side\t[llength $one_sided]"
foreach line $one_sided { puts $output "  $line" }
puts $output "failures\t[llength $failures]"
foreach failure [lrange $failures 0 19] { puts $output "  $failure" }
puts $output ""
puts $output "port\tcheck\tclass\tlayout_ns\tmodel_ns\tdifference_ns"
foreach row [lsort -real -decreasing -index 5 [lmap row $rows { lreplace $row 5 5 [expr {abs([lindex $row 5])}] }]] {
    lassign $row name kind class expected found
    puts $output "$name\t$kind\t$class\t$expected\t$found\t[format %.4f [expr {$found - $expected}]]"
}
close $output

foreach check {setup/clocked hold/clocked early/insertion late/insertion setup/crossing hold/crossing} {
    if {![dict exists $worst $check]} continue
    lassign [dict get $worst $check] difference name
    puts "view timing: $corner $mode $check worst difference [format %.4f $difference] ns at $name"
}
if {[llength $failures]} {
    puts "FAIL view timing: [llength $failures] port checks differ by more than $tolerance ns or are missing, such as [lindex $failures 0]"
    exit 1
}
puts "view timing: $corner $mode passed, [dict get $counts clocked] clocked checks and [dict get $counts insertion] insertion values within $tolerance ns"
