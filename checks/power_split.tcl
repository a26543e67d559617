# usage: PNR checks/power_split.tcl
# env: LAYOUT_DB, POWER_SDC (files of the func mode), POWER_ACTIVITY (one activity file),
# ACTIVITY_SCOPE (the netlist's instance in it), SPLIT_REPORT and REGISTER_REPORT (outputs)
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_DB POWER_SDC POWER_ACTIVITY ACTIVITY_SCOPE SPLIT_REPORT REGISTER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LAYOUT_DB) $::env(POWER_SDC) $::env(POWER_ACTIVITY)] {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}

# typical corner and extracted wires, as the idle power check
read_liberty $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_lib
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set mode_sdc [file rootname $::env(SPLIT_REPORT)].sdc
set handle [open $mode_sdc w]
foreach path $::env(POWER_SDC) {
    set input [open $path]
    puts $handle [read $input]
    close $input
}
close $handle
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# activity of the netlist's own nets
# every count is set on all pins of its net, as transitions per ns and duty, and each net is
# remembered with its pins so that the data nets can be silenced later
set net_pins [dict create]
set net_activity [dict create]
set names [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set names [string map {\\ {}} [$net getName]] $net
}
set handle [open $::env(POWER_ACTIVITY)]
set scope {}
set duration 0
set timescale 0
set annotated 0
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE ([0-9]+) ?(s|ms|us|ns|ps|fs)\)$} $line -> value unit]} {
        set timescale [expr {$value * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE (.*)$} $line -> name]} {
        lappend scope [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
        lappend scope NET
    } elseif {$line eq ")"} {
        set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} $line -> name low high unknown_time toggles]} {
        if {[join $scope /] ne "$::env(ACTIVITY_SCOPE)/NET"} continue
        set name [string map {\\ {}} $name]
        if {![dict exists $names $name]} continue
        if {$duration == 0 || $timescale == 0} {
            puts "FAIL activity: $::env(POWER_ACTIVITY) gives no duration or timescale ahead of its nets"
            exit 1
        }
        set net [dict get $names $name]
        set density [expr {$toggles / ($duration * $timescale * 1e9)}]
        set duty [expr {double($high) / $duration}]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
        if {[llength $pins] > 0} { set_power_activity -pins $pins -density $density -duty $duty }
        dict set net_pins $name $pins
        dict set net_activity $name [list $density $duty]
        dict unset names $name
        incr annotated
    }
}
close $handle
set window_ns [expr {$duration * $timescale * 1e9}]
set total [expr {$annotated + [dict size $names]}]
puts "activity: $annotated of $total signal nets, [format %.1f $window_ns] ns"
if {$annotated < 0.95 * $total} {
    puts "FAIL activity: only $annotated of $total signal nets annotated"
    exit 1
}

# kind of each cell
# a cell whose outputs all carry a clock is a clock cell, the tree's buffers, muxes and gates,
# then registers and latches, and all else is logic
proc kind_of {inst db_inst} {
    set master [$db_inst getMaster]
    if {[$master isBlock]} { return macro }
    set outputs 0
    set clocks 0
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver]} {
            incr outputs
            if {[sta::is_clock $pin]} { incr clocks }
        }
    }
    $iterator finish
    if {$outputs == 0} { return physical }
    if {$clocks == $outputs} { return clock }
    if {[$master isSequential]} { return register }
    return logic
}

# unit of each cell: the name ahead of the first dot, or for the layout's own cells without a
# hierarchical name, the unit of the nearest named cell that drives them (through other such
# cells), else the unit that they drive
proc named_unit {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        regsub {\[[0-9]+\]$} $unit {} unit
        return $unit
    }
    return ""
}

proc trace_unit {db_inst direction} {
    set frontier [list $db_inst]
    set seen [dict create [$db_inst getName] 1]
    for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {$direction eq "up" && ![$iterm isInputSignal]} continue
                if {$direction eq "down" && ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {$direction eq "up" && ![$other isOutputSignal]} continue
                    if {$direction eq "down" && ![$other isInputSignal]} continue
                    set cell [$other getInst]
                    if {[dict exists $seen [$cell getName]]} continue
                    dict set seen [$cell getName] 1
                    set unit [named_unit [$cell getName]]
                    if {$unit ne ""} { return $unit }
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
    return ""
}

# power of every cell
set scene [sta::cmd_scene]
set cells [dict create]
set driver_switching [dict create]
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    set kind [kind_of $inst $db_inst]
    set unit [named_unit $name]
    if {$kind eq "physical"} {
        set unit physical
    } elseif {$unit eq "" && $kind eq "clock"} {
        set unit clock_tree
    } elseif {$unit eq ""} {
        set unit [trace_unit $db_inst up]
        if {$unit eq ""} { set unit [trace_unit $db_inst down] }
        if {$unit eq ""} { set unit ports }
    }
    set power [sta::instance_power $inst $scene]
    dict set cells $name [list $unit $kind $power]
    if {$kind eq "clock"} {
        foreach iterm [$db_inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set driver_switching [string map {\\ {}} [[$iterm getNet] getName]] [lindex $power 1]
            }
        }
    }
}

# unit by kind, in mW
set sums [dict create]
set counts [dict create]
dict for {name entry} $cells {
    lassign $entry unit kind power
    set key [list $unit $kind]
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0}
        dict set counts $key 0
    }
    dict set sums $key [lmap sum [dict get $sums $key] value [lrange $power 0 2] { expr {$sum + $value} }]
    dict incr counts $key
}
set report [open $::env(SPLIT_REPORT) w]
puts $report "database\t$::env(LAYOUT_DB)"
puts $report "activity\t$::env(POWER_ACTIVITY)\t$annotated\t$total\t[format %.1f $window_ns]"
puts $report "corner\ttt_025C_1v80"
puts $report "columns\tunit\tkind\tinstances\tinternal_mw\tswitching_mw\tleakage_mw"
foreach key [lsort [dict keys $sums]] {
    puts $report [format "split\t%s\t%s\t%d\t%s" {*}$key [dict get $counts $key] \
        [join [lmap value [dict get $sums $key] { format %.5f [expr {$value * 1e3}] }] \t]]
}

# the timer's own groups, to compare with
set design [sta::design_power $scene]
foreach label {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
    set values [lrange $design $first [expr {$first + 2}]]
    puts $report [format "design\t%s\t%s" $label [join [lmap value $values { format %.5f [expr {$value * 1e3}] }] \t]]
}
close $report

# clock nets: driven by a clock pin of a cell or a port
set clock_nets [dict create]
dict for {name pins} $net_pins {
    foreach pin $pins {
        if {[sta::is_clock $pin]} {
            dict set clock_nets $name 1
            break
        }
    }
}
puts "clock nets: [dict size $clock_nets]"

# registers with the data nets silenced
# with every data net still, a register's internal power is what its clock costs alone
dict for {name pins} $net_pins {
    if {[dict exists $clock_nets $name] || [llength $pins] == 0} continue
    set_power_activity -pins $pins -density 0.0 -duty [lindex [dict get $net_activity $name] 1]
}
set report [open $::env(REGISTER_REPORT) w]
puts $report "columns\tinstance\tmaster\tunit\tclock_net\tclock_density_per_ns\tinternal_mw\tswitching_mw\tleakage_mw\tclock_internal_mw\tclock_net_share_mw\tclock_net_sinks"
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    lassign [dict get $cells $name] unit kind power
    if {$kind ne "register"} continue
    set clock_net ""
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_driver] && [sta::is_clock $pin]} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL"} { set clock_net [string map {\\ {}} [$net getName]] }
        }
    }
    $iterator finish
    set density 0.0
    set share 0.0
    set sinks 0
    if {$clock_net ne ""} {
        if {[dict exists $net_activity $clock_net]} { set density [lindex [dict get $net_activity $clock_net] 0] }
        set sinks [llength [dict get $net_pins $clock_net]]
        incr sinks -1
        if {[dict exists $driver_switching $clock_net] && $sinks > 0} {
            set share [expr {[dict get $driver_switching $clock_net] / $sinks}]
        }
    } else {
        set clock_net -
    }
    set quiet [sta::instance_power $inst $scene]
    puts $report [format "register\t%s\t%s\t%s\t%s\t%.5f\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%d" \
        [string map {\\ {}} $name] [[$db_inst getMaster] getName] $unit $clock_net $density \
        {*}[lmap value [lrange $power 0 2] { expr {$value * 1e3} }] [expr {[lindex $quiet 0] * 1e3}] [expr {$share * 1e3}] $sinks]
}
close $report
puts "written $::env(SPLIT_REPORT) and $::env(REGISTER_REPORT)"
