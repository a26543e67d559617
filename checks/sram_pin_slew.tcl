# usage: PNR checks/sram_pin_slew.tcl
# env: LAYOUT_DB, PARASITICS_SLOW (extracted SPEF at max RC), SDC_FILE, SLEW_REPORT (output), PENDING (optional)
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {LAYOUT_DB PARASITICS_SLOW SDC_FILE SLEW_REPORT} {
    if {![info exists ::env($name)] || ![file exists [expr {$name eq "SLEW_REPORT" ? [file dirname $::env($name)] : $::env($name)}]]} {
        puts "FAIL inputs: $name is not set or its file is missing"
        exit 1
    }
}
set listed 0
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    set listed [regexp -line {^\s*sram-pin-slew\s} [read $handle]]
    close $handle
}

# the macro's own limit on address and mask pins, from 10% to 90% at the slow corner
set limit 0.040

read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS_SLOW)

set report [open $::env(SLEW_REPORT) w]
puts $report "pin\tdriver\tslew_ns"
set pins 0
set over 0
set worst 0.0
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![regexp {/(addr[01]|wmask0)\[} [get_full_name $pin]]} continue
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "FAIL inputs: [get_full_name $pin] has [llength $drivers] drivers"
            exit 1
        }
        set master [get_property [get_cells -of_objects $drivers] ref_name]
        # a tied pin never switches
        if {[string match *__conb_* $master]} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { incr over }
        puts $report "[get_full_name $pin]\t$master\t[format %.4f $slew]"
    }
}
close $report
if {$pins == 0} {
    puts "FAIL sram-pin-slew: no switching address or mask pin was found"
    exit 1
}
set text "$over of $pins switching SRAM address and mask pins over [format %.3f $limit] ns at ss, worst [format %.4f $worst] ns"
if {$over == 0} {
    puts "PASS sram-pin-slew: $text"
} elseif {$listed} {
    puts "OPEN sram-pin-slew: $text (listed in signoff/pending)"
} else {
    puts "FAIL sram-pin-slew: $text"
    exit 1
}
