source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage 6_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_placement_padding -masters $padded_masters -left 1 -right 1

proc placement_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $placed
}

# only new and resized cells move, the others are locked around the legalizer
proc legalize_changes {placed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# figures before the drivers
estimate_parasitics -placement
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_slew [sta::max_slew_violation_count]
set before_capacitance [sta::max_capacitance_violation_count]

# pocket release
# the placement stage holds each driver pocket by hard blockages, the flow's only hard ones. They are
# taken off here, so the chains below find the rows beside their pins free and later repair may use
# what the chains leave.
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    odb::dbBlockage_destroy $blockage
    incr released
}
puts "sram drivers: $released pocket blockages released"

# pin drivers
# every switching address and mask pin gets a chain of three cells in a line from the macro edge.
# A clkinv_16 just outside the halo drives the pin, an inv_16 behind it gives that inverter a sharp
# input edge, and a buf_8 behind that takes the slow edge of the old net.
# The pin slew follows the clkinv_16's input edge more than its distance. Behind a bufinv_16 that
# edge took 0.095 to 0.101 ns and every pin read 0.040 to 0.042 ns on estimated wires, where the
# inv_16 gives it at most 0.075 ns.
set stage_masters [lmap name {clkinv_16 inv_16 buf_8} { $db findMaster sky130_fd_sc_hd__$name }]
set stage_names {driver predriver buffer}
set row_height [[lindex $stage_masters 0] getHeight]
set clearance [dbu [expr {$macro_halo + 0.5}]]
set before [placement_snapshot]
set new_cells {}
set new_nets {}
set drivers {}
set constants {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    set box [$macro getBBox]
    set tag [string map {. _} [regsub -all {(^|\.)u_} [regsub {\.u_macro$} [$macro getName] {}] {\1}]]
    foreach pin [$macro getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[([0-9]+)\]$} $pin_name -> bus bit]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        # a tied pin never switches, so its tie cell stays
        if {$source ne "" && [[[$source getInst] getMaster] getName] eq $tie_master} {
            lappend constants "[$macro getName]/$pin_name"
            continue
        }

        # side pins get their chain along the pin's row, top and bottom pins a column of three rows
        lassign [center [$pin getBBox]] px py
        set edges [list left [expr {$px - [$box xMin]}] right [expr {[$box xMax] - $px}] \
            bottom [expr {$py - [$box yMin]}] top [expr {[$box yMax] - $py}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
        set places {}
        set x [expr {$edge eq "left" ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
        set y [expr {$edge eq "bottom" ? [$box yMin] - $clearance - $row_height : [$box yMax] + $clearance}]
        foreach master $stage_masters {
            set width [$master getWidth]
            switch $edge {
                left   { set x [expr {$x - $width}]; lappend places [list $x [expr {$py - $row_height / 2}]] }
                right  { lappend places [list $x [expr {$py - $row_height / 2}]]; set x [expr {$x + $width}] }
                bottom { lappend places [list [expr {$px - $width / 2}] $y]; set y [expr {$y - $row_height}] }
                top    { lappend places [list [expr {$px - $width / 2}] $y]; set y [expr {$y + $row_height}] }
            }
        }

        # the chain is built from the pin outwards, and the buffer takes the old net
        set name "sram_${tag}_${bus}_$bit"
        $pin disconnect
        set load $pin
        foreach master $stage_masters stage $stage_names at $places {
            set inst [odb::dbInst_create $block $master "${name}_$stage"]
            $inst setLocation {*}$at
            $inst setPlacementStatus PLACED
            set stage_net [odb::dbNet_create $block "${name}_${stage}_net"]
            [$inst findITerm [expr {$stage eq "buffer" ? "X" : "Y"}]] connect $stage_net
            $load connect $stage_net
            set load [$inst findITerm A]
            lappend new_cells "${name}_$stage"
            lappend new_nets "${name}_${stage}_net"
            if {$stage eq "driver"} { set driver $inst }
        }
        $load connect $net
        lappend drivers [list $macro $pin $driver]
    }
}
puts "sram drivers: [llength $drivers] pins driven, [llength $constants] tied pins left as they are"
global_connect
legalize_changes $before
foreach name $new_cells { [$block findInst $name] setPlacementStatus FIRM }
set_dont_touch [get_cells $new_cells]
set_dont_touch [get_nets $new_nets]

# repair only what the new cells made worse
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set setup_margin 0.0
set hold_margin 0.05
estimate_parasitics -placement
puts "sram drivers: setup [format %.3f $before_setup] to [format %.3f [worst_slack -max]] ns,\
    hold [format %.3f $before_hold] to [format %.3f [worst_slack -min]] ns"
set before [placement_snapshot]
set repaired 0
if {[sta::max_slew_violation_count] > $before_slew || [sta::max_capacitance_violation_count] > $before_capacitance} {
    repair_design
    incr repaired
}
if {[worst_slack -max] < min($before_setup, $setup_margin)} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    incr repaired
}
if {[worst_slack -min] < min($before_hold, $hold_margin)} {
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    incr repaired
}
if {$repaired} {
    legalize_changes $before
    estimate_parasitics -placement
}
check_placement -verbose

# distance and slew at each pin
# the slew is the worst over both corners, which is the slow corner's, and is measured at the pin in
# the macro library's 10 to 90% thresholds, in which its limit is given, where the cells use 20 to 80%
set pin_limit 30.0
set slew_limit 0.04
set far 0
set slow 0
set worst_distance 0.0
set worst_slew 0.0
set report [open $reports_dir/sram_drivers.txt w]
puts $report "macro\tpin\tdriver\tdistance_um\tinput_slew_ns\tload_pf\tslew_ns"
foreach entry $drivers {
    lassign $entry macro pin driver
    lassign [center [$pin getBBox]] px py
    lassign [center [$driver getBBox]] dx dy
    set distance [um [expr {abs($dx - $px) + abs($dy - $py)}]]
    set pin_path "[$macro getName]/[[$pin getMTerm] getName]"
    set slew [get_property [sta::find_pin $pin_path] slew_max]
    set input_slew [get_property [sta::find_pin "[$driver getName]/A"] slew_max]
    set load [get_property [sta::find_net "[$driver getName]_net"] capacitance]
    puts $report [join [list [$macro getName] [[$pin getMTerm] getName] [$driver getName] [format %.1f $distance] \
        [format %.3f $input_slew] [format %.4f $load] [format %.3f $slew]] \t]
    if {$distance > $pin_limit} { incr far }
    if {$slew > $slew_limit} { incr slow }
    set worst_distance [expr {max($worst_distance, $distance)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
}
foreach pin_path $constants { puts $report "[join [split $pin_path /] \t]\ttied\t-\t-\t-\t-" }
close $report
puts "sram drivers: worst distance [format %.1f $worst_distance] um, $far over $pin_limit um"
puts "sram drivers: worst slew [format %.3f $worst_slew] ns, $slow pins over $slew_limit ns"

report_stage 6_1_drivers
save_stage 6_1_drivers
if {$far > 0} { error "sram drivers: $far drivers stand over $pin_limit um from their pins, see $reports_dir/sram_drivers.txt" }
