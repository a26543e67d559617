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

# pin drivers
# every address and mask pin gets a strong inverter beside it, in the pocket that the floorplan
# keeps free, and an inverting buffer at the pocket's far side restores the polarity; the buffer's
# input stage takes the slow edge of the old net, so the inverter sees a sharp one
# clkinv_16 drives the pin rather than inv_12 or inv_16, because its rising edge into the pin is
# about 5 ps faster at the slow corner, where those two miss the macro's 0.04 ns limit on every pin
set driver_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set restore_master [$db findMaster sky130_fd_sc_hd__bufinv_16]
set driver_width [$driver_master getWidth]
set restore_width [$restore_master getWidth]
set row_height [$driver_master getHeight]
set clearance [dbu [expr {$macro_halo + 0.5}]]
set pocket_depth [dbu $driver_keepout]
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

        lassign [center [$pin getBBox]] px py
        set edges [list left [expr {$px - [$box xMin]}] right [expr {[$box xMax] - $px}] \
            bottom [expr {$py - [$box yMin]}] top [expr {[$box yMax] - $py}]]
        switch [lindex [lsort -integer -stride 2 -index 1 $edges] 0] {
            left {
                set driver_at [list [expr {[$box xMin] - $clearance - $driver_width}] [expr {$py - $row_height / 2}]]
                set restore_at [list [expr {[$box xMin] - $pocket_depth}] [lindex $driver_at 1]]
            }
            right {
                set driver_at [list [expr {[$box xMax] + $clearance}] [expr {$py - $row_height / 2}]]
                set restore_at [list [expr {[$box xMax] + $pocket_depth - $restore_width}] [lindex $driver_at 1]]
            }
            bottom {
                set driver_at [list [expr {$px - $driver_width / 2}] [expr {[$box yMin] - $clearance - $row_height}]]
                set restore_at [list [expr {$px - $restore_width / 2}] [expr {[$box yMin] - $pocket_depth}]]
            }
            top {
                set driver_at [list [expr {$px - $driver_width / 2}] [expr {[$box yMax] + $clearance}]]
                set restore_at [list [expr {$px - $restore_width / 2}] [expr {[$box yMax] + $pocket_depth - $row_height}]]
            }
        }

        set name "sram_${tag}_${bus}_$bit"
        set restore [odb::dbInst_create $block $restore_master "${name}_restore"]
        set driver [odb::dbInst_create $block $driver_master "${name}_driver"]
        foreach inst [list $restore $driver] at [list $restore_at $driver_at] {
            $inst setLocation {*}$at
            $inst setPlacementStatus PLACED
        }
        set restore_net [odb::dbNet_create $block "${name}_restore_net"]
        set driver_net [odb::dbNet_create $block "${name}_driver_net"]
        $pin disconnect
        [$restore findITerm A] connect $net
        [$restore findITerm Y] connect $restore_net
        [$driver findITerm A] connect $restore_net
        [$driver findITerm Y] connect $driver_net
        $pin connect $driver_net
        lappend new_cells "${name}_restore" "${name}_driver"
        lappend new_nets "${name}_restore_net" "${name}_driver_net"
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
