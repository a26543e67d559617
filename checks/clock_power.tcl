# usage: PNR checks/clock_power.tcl
# env: LAYOUT_DB, POWER_SDC (files of the func mode), POWER_ACTIVITY (pairs of window name and
# activity file), ACTIVITY_SCOPE (the netlist's instance in the activity file), POWER_REPORT (output)
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_DB POWER_SDC POWER_ACTIVITY ACTIVITY_SCOPE POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
if {[llength $::env(POWER_ACTIVITY)] % 2 != 0} {
    puts "FAIL inputs: POWER_ACTIVITY is not a list of window and file pairs"
    exit 1
}
foreach path [concat $::env(LAYOUT_DB) $::env(POWER_SDC) [dict values $::env(POWER_ACTIVITY)]] {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}

# typical corner, as the sign-off power figure
read_liberty $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_lib
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
set mode_sdc [file rootname $::env(POWER_REPORT)].sdc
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

# clock network
# buffers, inverters and leaf clock gates are followed from each start net to the first other cell, so the tree
# below a branch gate ends at the register and macro clock pins
proc repeater {inst} {
    set master [$inst getMaster]
    if {[string match *__sdlclkp_* [$master getName]] && ![string match u_occ_* [$inst getName]]} { return 1 }
    if {![regexp {__(clk)?(buf|inv|bufbuf|clkinv|clkbuf|dlygate|clkdlybuf|clkdlyinv|dlymetal)} [$master getName]]} {
        return 0
    }
    return [expr {[$master isCore] && ![$master isSequential]}]
}

proc repeaters_from {nets} {
    set found {}
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![repeater $inst]} continue
            lappend found [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# nets whose toggles the report gives: the clock ports, the sample valid ports and the gated
# clock of every branch
set group [dict create]
set watched [dict create]
set port_nets {}
foreach port {core_clk out_clk reg_clk scan_clk smp0_valid smp1_valid smp2_valid smp3_valid} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "FAIL clocks: no port $port"
        exit 1
    }
    if {[string match *_clk $port]} { lappend port_nets [$bterm getNet] }
    dict set watched [string map {\\ {}} [[$bterm getNet] getName]] $port
}
foreach name [repeaters_from $port_nets] { dict set group $name above_trunk }

set mux_nets {}
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_occ_*.u_mux.u_cell} $name] || $name eq "u_reg_clk_mux.u_cell"} {
        dict set group $name above_mux_gate
        if {$name ne "u_reg_clk_mux.u_cell"} { lappend mux_nets [output_net $inst] }
    } elseif {[string match {u_occ_*.u_gate*.u_cell} $name]} {
        dict set group $name above_mux_gate
        lappend gates $inst
    } elseif {[string match {u_occ_*} $name]} {
        dict set group $name controller
    }
}
foreach name [repeaters_from $mux_nets] { dict set group $name above_mux_to_gate }

set branch_names {core {lane0 lane1 lane2 lane3 est rot free} out {data free}}
foreach inst $gates {
    set name [$inst getName]
    if {![regexp {^u_occ_(core|out)\.u_gate\\\[([0-9]+)\\\]\.u_cell$} $name -> controller index]
        || $index >= [llength [dict get $branch_names $controller]]} {
        puts "FAIL clocks: branch gate $name is not one of the controllers' branches"
        exit 1
    }
    set branch below_${controller}_[lindex [dict get $branch_names $controller] $index]
    foreach tree [repeaters_from [list [output_net $inst]]] { dict set group $tree $branch }
    dict set watched [string map {\\ {}} [[output_net $inst] getName]] $branch
}
set reg_mux [$block findInst u_reg_clk_mux.u_cell]
if {$reg_mux eq "NULL"} {
    puts "FAIL clocks: no register clock mux"
    exit 1
}
foreach name [repeaters_from [list [output_net $reg_mux]]] { dict set group $name reg_tree }
if {[llength $gates] != 9} {
    puts "FAIL clocks: [llength $gates] branch gates found, 9 expected"
    exit 1
}

set group_names {
    above_trunk above_mux_gate above_mux_to_gate controller
    below_core_lane0 below_core_lane1 below_core_lane2 below_core_lane3 below_core_est below_core_rot
    below_core_free below_out_data below_out_free reg_tree
}
set members [dict create]
foreach name $group_names { dict set members $name 0 }
dict for {name label} $group { dict incr members $label }

# the tap balance's delay cells, a share of the groups below the gates
set balance_cells [dict create]
dict for {name label} $group {
    if {[string match below_* $label] && [string match *_delay_* $name]} { dict set balance_cells $name 1 }
}
dict set members balance [dict size $balance_cells]

# activity of the netlist's own nets
# the simulator writes toggle counts and high times for the nets of the scope alone, so each
# count is set on every pin of its net, as transitions per ns and duty
proc annotate {path} {
    global block
    set names [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set names [string map {\\ {}} [$net getName]] $net
    }
    set handle [open $path]
    set scope {}
    set duration 0
    set timescale 0
    set annotated 0
    set unknown 0.0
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
            if {[dict exists $::watched $name]} {
                dict set ::toggles [dict get $::watched $name] [list $toggles [expr {$high * $timescale * 1e9}]]
            }
            if {![dict exists $names $name]} continue
            if {$duration == 0 || $timescale == 0} {
                puts "FAIL activity: $path gives no duration or timescale ahead of its nets"
                exit 1
            }
            set density [expr {$toggles / ($duration * $timescale * 1e9)}]
            set duty [expr {double($high) / $duration}]
            set unknown [expr {$unknown + double($unknown_time) / $duration}]
            set pins {}
            foreach iterm [[dict get $names $name] getITerms] {
                lappend pins {*}[get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            if {[llength $pins] > 0} { set_power_activity -pins $pins -density $density -duty $duty }
            dict unset names $name
            incr annotated
        }
    }
    close $handle
    set total [expr {$annotated + [dict size $names]}]
    puts "activity: $annotated of $total signal nets from $path, [format %.1f [expr {$duration * $timescale * 1e9}]] ns"
    set ::unknown_share [expr {$annotated ? $unknown / $annotated : 1.0}]
    return [list $annotated $total [expr {$duration * $timescale * 1e9}]]
}

# power of each group in each window, in mW
set scene [sta::cmd_scene]
set report [open $::env(POWER_REPORT) w]
puts $report "database\t$::env(LAYOUT_DB)"
puts $report "corner\ttt_025C_1v80"
puts $report "parasitics\textracted, nom rules"
puts $report "window\tgroup\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
dict for {window activity} $::env(POWER_ACTIVITY) {
    set ::toggles [dict create]
    lassign [annotate $activity] annotated nets length
    puts $report [format "activity\t%s\t%d\t%d\t%.1f" $window $annotated $nets $length]
    puts $report [format "unknown\t%s\t%.4f" $window $::unknown_share]
    foreach label [lsort -unique [dict values $watched]] {
        if {[dict exists $::toggles $label]} {
            lassign [dict get $::toggles $label] count high
            puts $report [format "toggles\t%s\t%s\t%d\t%.1f" $window $label $count $high]
        } else {
            puts $report "toggles\t$window\t$label\tnone\tnone"
        }
    }
    set sums [dict create]
    foreach label [concat $group_names balance cells macros] { dict set sums $label {0.0 0.0 0.0 0.0} }
    foreach inst [sta::network_leaf_instances] {
        set db_inst [sta::sta_to_db_inst $inst]
        set name [$db_inst getName]
        if {[dict exists $group $name]} {
            set label [dict get $group $name]
        } else {
            set label other
        }
        set power [sta::instance_power $inst $scene]
        set kind [expr {[[$db_inst getMaster] isBlock] ? "macros" : "cells"}]
        set targets [list $kind $label]
        if {[dict exists $balance_cells $name]} { lappend targets balance }
        foreach target $targets {
            if {![dict exists $sums $target]} continue
            dict set sums $target [lmap sum [dict get $sums $target] value $power { expr {$sum + $value} }]
        }
    }
    set design [sta::design_power $scene]
    foreach label [concat $group_names balance cells macros] {
        set count [expr {[dict exists $members $label] ? [dict get $members $label] : "-"}]
        puts $report [format "%s\t%s\t%s\t%s" $window $label $count \
            [join [lmap value [dict get $sums $label] { format %.4f [expr {$value * 1e3}] }] \t]]
    }
    puts $report [format "%s\tdesign\t-\t%s" $window [join [lmap value [lrange $design 0 3] { format %.4f [expr {$value * 1e3}] }] \t]]
    foreach label {clock macro} first {12 16} {
        set values [lrange $design $first [expr {$first + 3}]]
        puts $report [format "%s\tdesign_%s\t-\t%s" $window $label [join [lmap value $values { format %.4f [expr {$value * 1e3}] }] \t]]
    }
}
close $report
