source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
set flow_dir [file dirname [info script]]

# Functional ECO of release 1.3 on the routed database of release 1.2: each FIFO entry word is
# stored as it arrives. The edit list comes from the old and new synthesized netlists
# (eco_cones.py), and every cell of the start keeps its place.
set start_dir $::env(ECO_START_DIR)
set ::clock_tree_built 1
read_libraries
read_db $start_dir/9_eco.odb
read_constraints
set_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_modes $start_dir/9_eco_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $start_dir/9_eco_$corner.spef }
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_cells [llength [$block getInsts]]
puts "eco words: start setup [format %.3f $before_setup] ns, hold [format %.3f $before_hold] ns"

set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }
set placed [placement_snapshot]
global_route -start_incremental

source $::env(ECO_EDITS)

# nets of the edit list
set new_nets [dict create]
proc edit_net {spec} {
    global block new_nets
    lassign $spec kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} { dict set new_nets $name [odb::dbNet_create $block $name] }
            return [dict get $new_nets $name]
        }
        pin - same {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco words: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco words: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco words: no port $name" }
            return [$bterm getNet]
        }
    }
    error "eco words: net spec $spec"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco words: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# new registers, as scan flops
set added {}
set register_refs [dict create]
foreach entry $eco_registers {
    lassign $entry name master_name connections
    set master [scan_master [[ord::get_db] findMaster $master_name]]
    if {$master eq ""} { error "eco words: no scan twin of $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach connection $connections {
        lassign $connection pin kind ref
        if {$kind eq "same"} { dict set register_refs $name $ref }
        if {$pin eq "D"} continue
        connect_pin $inst $pin [edit_net [lrange $connection 1 end]]
    }
}

# cone cells
foreach entry $eco_cells {
    lassign $entry name master_name source connections
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach connection $connections {
        connect_pin $inst [lindex $connection 0] [edit_net [lrange $connection 1 end]]
    }
}
foreach entry $eco_registers {
    lassign $entry name master_name connections
    foreach connection $connections {
        if {[lindex $connection 0] eq "D"} { connect_pin [$block findInst $name] D [edit_net [lrange $connection 1 end]] }
    }
}
if {[llength $eco_end_points]} { error "eco words: end points outside the gates and new registers: $eco_end_points" }

# leaf gates
# each flop of the scope belongs to one gate of the new RTL; a layout gate whose flops belong to
# one RTL gate takes that gate's enable, and one whose flops cross into the next word keeps the
# first word and gives the others a new gate under the RTL gate's name beside them
# a gate beside another on its clock and test enable, with an enable of its own, that takes over
# the given flop clock pins; the tree's nets are dont_touch, which holds only the repairs off them
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
proc new_leaf_gate {gate name enable iterms} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK SCE} { connect_held [$copy findITerm $pin] [[$gate findITerm $pin] getNet] }
    [$copy findITerm GATE] connect $enable
    set group [$gate getGroup]
    if {$group ne "NULL"} { $group addInst $copy }
    set net [odb::dbNet_create $block [regsub {\.u_cell$} $name {.gclk}]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
        set old [$iterm getNet]
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        $iterm connect $net
    }
    $copy setDoNotTouch 1
    $net setDoNotTouch [[[$gate findITerm GCLK] getNet] isDoNotTouch]
    return $copy
}

set rtl_gate_of [dict create]
set enable_of [dict create]
set prefixes [dict create]
foreach entry $eco_gates {
    lassign $entry name master_name spec flops
    dict set enable_of $name [edit_net $spec]
    foreach flop $flops { dict set rtl_gate_of $flop $name }
    regexp {^(.*)\.u_gate[^.]*\.u_cell$} $name -> prefix
    dict set prefixes $prefix 1
}
set old_enables [dict create]
set edited_nets {}
set moved_flops 0
set new_gates {}
set rewired_gates 0
foreach gate [leaf_gates] {
    set name [$gate getName]
    if {![regexp {^(.*)\.u_gate[^.]*\.u_cell$} $name -> prefix] || ![dict exists $prefixes $prefix]} continue
    set groups [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set flop [[$iterm getInst] getName]
        if {![dict exists $rtl_gate_of $flop]} { error "eco words: $flop behind $name has no gate in the new RTL" }
        dict lappend groups [dict get $rtl_gate_of $flop] $iterm
    }
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set gate_pin [$gate findITerm GATE]
    dict set old_enables [[$gate_pin getNet] getName] [$gate_pin getNet]
    lappend edited_nets [[$gate_pin getNet] getName] [[[$gate findITerm GCLK] getNet] getName]
    # groups in bit order, the first staying on this gate
    set order {}
    dict for {rtl_gate iterms} $groups {
        set low [tcl::mathfunc::min {*}[lmap iterm $iterms { lindex [regexp -inline {bits\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName]] 1 }]]
        lappend order [list $low $rtl_gate]
    }
    set ordered [lmap item [lsort -integer -index 0 $order] { lindex $item 1 }]
    set first [lindex $ordered 0]
    set old_net [$gate_pin getNet]
    set held [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $gate_pin disconnect
    $old_net setDoNotTouch $held
    $gate_pin connect [dict get $enable_of $first]
    incr rewired_gates
    foreach rtl_gate [lrange $ordered 1 end] {
        set base [regsub {\.u_cell$} $rtl_gate {}]
        set copy_name "$base.u_cell"
        for {set n 1} {[$block findInst $copy_name] ne "NULL"} {incr n} { set copy_name "${base}_b$n.u_cell" }
        set iterms [dict get $groups $rtl_gate]
        set copy [new_leaf_gate $gate $copy_name [dict get $enable_of $rtl_gate] $iterms]
        lappend new_gates $copy
        lappend added $copy
        incr moved_flops [llength $iterms]
    }
    $gate setDoNotTouch $kept
}
foreach entry $eco_gates {
    if {[$block findInst [lindex $entry 0]] eq "NULL"} { error "eco words: no layout gate carries the name [lindex $entry 0]" }
}
puts "eco words: $rewired_gates gates take their word's enable, [llength $new_gates] new gates take $moved_flops flops"

# dead logic
# the entry enables of release 1.2 that no gate reads any more, back to the registers
set removed {}
set nets [dict keys $old_enables]
while {[llength $nets]} {
    set nets [lassign $nets net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isBlock] || [regexp {__(s|e|se)?df|__dl|sdlclkp} [$master getName]]} continue
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
    }
    if {$outputs > 0} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} { lappend nets [$input getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco words: [llength $removed] cells of the old enables removed"

# scan chains
# each new register follows the register whose clock it shares, on the same clock branch, so the
# chain needs no lock-up latch
set chain_lines [split [string trim [read [set handle [open $start_dir/scan_chains.txt]]]] \n]
close $handle
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set follows [dict create]
foreach entry $eco_registers {
    set name [lindex $entry 0]
    set ref [dict get $register_refs $name]
    while {[dict exists $follows $ref]} { set ref [dict get $follows $ref] }
    set previous [$block findInst $ref]
    set inst [$block findInst $name]
    set previous_net [[$previous findITerm Q] getNet]
    set next {}
    foreach iterm [$previous_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set load [[$iterm getInst] getName]
        if {$pin eq "SCD" || [string match scan_lockup_* $load] || [string match scan_out_* $load]} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "eco words: $ref has [llength $next] chain successors" }
    set next [lindex $next 0]
    lappend edited_nets [$previous_net getName]
    $next disconnect
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $q_net
    }
    $next connect $q_net
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    dict set follows $ref $name
    set index [lsearch -regexp $chain_lines "^\[0-9\]+\t\[0-9-\]+\t[regsub -all {[][$\\.]} $ref {\\&}]\t"]
    if {$index < 0} { error "eco words: $ref is in no chain" }
    lassign [split [lindex $chain_lines $index] \t] chain position - clock
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "$chain\t-\t$name\t$clock"]
}
set handle [open $results_dir/scan_chains.txt w]
set position -1
set current ""
foreach line $chain_lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} { puts $handle $line; continue }
    if {[lindex $fields 0] ne $current} { set current [lindex $fields 0]; set position 0 }
    if {[string match lockup* [lindex $fields 3]]} {
        puts $handle $line
    } elseif {[lindex $fields 1] eq "out"} {
        puts $handle [join [lreplace $fields 3 3 $position] \t]
    } else {
        puts $handle [join [lreplace $fields 1 1 $position] \t]
        incr position
    }
}
close $handle

# clock-pin slew
# The first ECO layout (R13d) left the clock-pin slew of core_clk_tree_956_net at 150.5 ps at tt,
# over the 150 ps limit, where R12i had 147.9 ps: the net runs 290 um from a clkinv_16, the largest
# clock inverter, and its routing moved where new wires passed. Its farthest flops move to the
# nearest leaf net under the same branch gate, so that its wire ends short of them.
set relief_net core_clk_tree_956_net
set relief_count 4
proc branch_gate {net} {
    for {set level 0} {$level < 32} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match u_occ_core.u_gate* [$driver getName]]} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set source_net [$block findNet $relief_net]
if {$source_net eq "NULL"} { error "eco words: no net $relief_net" }
set source_gate [branch_gate $source_net]
lassign [[driver_of $source_net] getLocation] dx dy
set sinks {}
foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
}
set far [lrange [lsort -integer -decreasing -index 0 $sinks] 0 [expr {$relief_count - 1}]]
set cx [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / double($relief_count))}]
set cy [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 3 }]] / double($relief_count))}]
set target ""
set best 0
foreach net [$block getNets] {
    if {$net eq $source_net || [$net getSigType] ne "CLOCK" || ![string match core_clk_tree_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match *clkinv_16 [[$driver getMaster] getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]} { incr flops } }
    if {$flops == 0} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$target ne "" && $distance >= $best} continue
    if {[branch_gate $net] ne $source_gate} continue
    set target $net
    set best $distance
}
if {$target eq ""} { error "eco words: no leaf net under $source_gate near the far flops of $relief_net" }
set relieved {}
foreach sink $far {
    set iterm [lindex $sink 1]
    lappend relieved [[$iterm getInst] getName]
    set held [$source_net isDoNotTouch]
    $source_net setDoNotTouch 0
    $iterm disconnect
    $source_net setDoNotTouch $held
    connect_held $iterm $target
}
lappend edited_nets [$source_net getName] [$target getName]
puts "eco words: [join $relieved {, }] move from $relief_net to [$target getName] under $source_gate"

# places
# a new cell starts at the mean of the cells that it connects to, its flops for a gate, and only
# the fill under it gives way
proc mean_location {inst located} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $located [$peer getName]]} continue
            lassign [dict get $located [$peer getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set located [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        lassign [$inst getLocation] x y
        dict set located [$inst getName] [list $x $y]
    }
}
foreach gate $new_gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    dict set located [$gate getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set pending {}
foreach inst $added {
    if {![dict exists $located [$inst getName]]} { lappend pending $inst }
}
for {set pass 0} {[llength $pending] && $pass < 20} {incr pass} {
    set later {}
    foreach inst $pending {
        set point [mean_location $inst $located]
        if {$point eq ""} { lappend later $inst } else { dict set located [$inst getName] $point }
    }
    set pending $later
}
if {[llength $pending]} { error "eco words: no place for [lmap inst $pending { $inst getName }]" }
foreach inst $added {
    lassign [dict get $located [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco words: [llength $added] cells added and placed near their loads"

# legal places for the new cells alone, then repair on the start's parasitics
# Setup is repaired with 0.3 ns in hand and slew with 20%: the new enables reach gate copies spread
# over an entry's columns, whose wires the estimate undercounts, and the first extraction took back
# 0.1 ns of margin on R13b (a gate enable at -0.015 ns, and five slew misses), then a second routing
# pass added 163 diodes. Hold takes a margin just under zero, because
# with a positive one the repair pads every endpoint of the block that meets hold narrowly (253
# buffers on R13a, outside the change), and the start met hold by 0.060 ns at sign-off.
set setup_margin 0.3
set hold_margin -0.001
remove_fillers
legalize_new $placed
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# routing and extraction
set round [legalize_and_route $placed $edited_nets]
extract_stage 9_eco

# closing passes on the extracted wires
set closing_passes 0
while {([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0) && $closing_passes < 2} {
    incr closing_passes
    puts "eco words: closing pass $closing_passes, setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
    remove_fillers
    set placed_now [placement_snapshot]
    global_route -start_incremental
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    set round [legalize_and_route $placed_now {} 0]
    extract_stage 9_eco
}
report_stage 9_eco

# record
# cells are counted against the start by name, fill and taps left out
set filler_pattern {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_}
set end_names [dict create]
set added_names {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set end_names $name 1
    if {[regexp $filler_pattern [[$inst getMaster] getName]]} continue
    if {![dict exists $start_names $name]} {
        lappend added_names $name
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed_names {}
dict for {name -} $start_names {
    if {![dict exists $end_names $name] && ![regexp {^FILLER_} $name]} { lappend removed_names $name }
}
set report [open $reports_dir/eco_words.txt w]
puts $report "figure\tbefore\tafter"
puts $report "cells_added\t-\t[llength $added_names]"
puts $report "cells_removed\t-\t[llength $removed_names]"
puts $report "cells_resized\t-\t$resized"
puts $report "edit_cells\t-\t[llength $added]"
puts $report "new_registers\t-\t[llength $eco_registers]"
puts $report "new_gates\t-\t[llength $new_gates]"
puts $report "flops_on_new_gates\t-\t$moved_flops"
puts $report "gates_rewired\t-\t$rewired_gates"
puts $report "closing_passes\t-\t$closing_passes"
puts $report "clock_sinks_moved\t-\t[llength $relieved]"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t-\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t-\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t[dict get $round violations]"
puts $report "antenna_violations\t-\t[dict get $round antennas]"
close $report
set handle [open $reports_dir/eco_words_cells.txt w]
foreach name [lsort $added_names] { puts $handle "added\t$name" }
foreach name [lsort $removed_names] { puts $handle "removed\t$name" }
close $handle
foreach stage {2_floorplan 4_scan} { file copy -force $start_dir/$stage.def $results_dir/$stage.def }

# the reports of the release flow's last stages, with the same figures, for the flow check
# every global route of the round ends without -allow_congestion, which stops on overflow, so a
# round that gets here has none
set changed_cells [llength $added_names]
incr changed_cells [llength $removed_names]
incr changed_cells $resized
set report [open $reports_dir/eco.txt w]
puts $report "figure\tbefore\tafter"
puts $report "changed_cells\t0\t$changed_cells"
puts $report "closing_passes\t-\t$closing_passes"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t-\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t-\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t[dict get $round violations]"
puts $report "antenna_violations\t-\t[dict get $round antennas]"
puts $report "hidden_contact_conflicts\t-\t[dict get $round contact_conflicts]"
close $report
set report [open $reports_dir/route.txt w]
puts $report "global_overflow\t0"
puts $report "router_violations\t[dict get $round violations]"
puts $report "antenna_violations\t[dict get $round antennas]"
puts $report "hidden_contact_conflicts\t[dict get $round contact_conflicts]"
close $report
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set report [open $reports_dir/8_final_checks.txt w]
puts $report "antenna_violations\t[dict get $round antennas]"
puts $report "unrouted_nets\t$unrouted"
close $report
if {[dict get $round violations] > 0 || [dict get $round antennas] > 0} {
    error "eco words: [dict get $round violations] router and [dict get $round antennas] antenna violations remain"
}
