source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage 8_final
set block [ord::get_db_block]

# parasitics of the finished layout
# every mode is timed from here on, since the round only touches what misses
read_modes $results_dir/8_final_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $results_dir/8_final_$corner.spef }
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set setup_margin 0.0
set hold_margin 0.02
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_slew [sta::max_slew_violation_count]
set before_capacitance [sta::max_capacitance_violation_count]
puts "eco: before setup [format %.3f $before_setup] ns, hold [format %.3f $before_hold] ns, $before_slew slew and $before_capacitance capacitance misses"

# placement before the round
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair
global_route -start_incremental

# scan enable fanout
# scan_en is constant in every mode, so its tree shows no slew and repair passes it by, while timing
# repair had hung 70 inverters on one of its nets (1.74 ns at sign-off); a net of the tree with more
# loads than the placement's fanout limit is split by location under new buffers
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set split_buffers 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} { lappend nets [[$inst getFirstOutput] getNet] }
    }
    if {[llength $loads] <= $max_fanout} continue
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
        set groups [lassign $groups group]
        if {[llength $group] <= $max_fanout} { lappend done $group; continue }
        set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $done {
        set name "scan_enable_split_$split_buffers"
        set buffer [odb::dbInst_create $block $split_master $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set group_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $group_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $group_net
        }
        incr split_buffers
    }
}
puts "eco: $split_buffers buffers split the scan enable nets over $max_fanout loads"
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# legalization
# cells that the repair left alone are locked, so only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $placed $name] 2]
    }
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation] && $inst ni $changed} {
        lappend changed $inst
    }
}

# wires of every net at a new, moved or resized cell are routed again
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [drt::detailed_route_num_drvs]

filler_placement $fill_masters
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
save_stage 9_eco
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/9_eco_netlist.v

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rule} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rule.calibre
    write_spef $results_dir/9_eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/9_eco_$corner.spef
    read_spef -name ${corner}_rc $results_dir/9_eco_$corner.spef
}
report_stage 9_eco

set report [open $reports_dir/eco.txt w]
puts $report "figure\tbefore\tafter"
puts $report "changed_cells\t0\t[llength $changed]"
puts $report "rerouted_nets\t0\t[dict size $touched]"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t$before_slew\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t$before_capacitance\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t$violations"
puts $report "antenna_violations\t-\t$antennas"
close $report
if {$violations > 0 || $antennas > 0} { error "eco: $violations router and $antennas antenna violations remain" }
