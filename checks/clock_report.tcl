# usage: PNR checks/clock_report.tcl
# env: LAYOUT_DB, CLOCK_CORNER (ss tt ff), CLOCK_SDC (files of one mode), PARASITICS (placement,
# global_route or extract), CLOCK_REPORT (output), PENDING (signoff/pending, optional)
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
foreach name {LAYOUT_DB CLOCK_CORNER CLOCK_SDC PARASITICS CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(LAYOUT_DB) $::env(CLOCK_SDC)] {
    if {![file exists $path]} {
        puts "FAIL inputs: $path is missing"
        exit 1
    }
}

# limits of the specification, at the slow corner for insertion and at every corner for skew
set insertion_limit {core_clk 4.0 out_clk 3.5}
set skew_limit 0.6
set short_name {core_clk core out_clk out reg_clk reg scan_clk scan}

set pending_keys {}
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(clock-[a-z-]+)(\s|$)} $line -> key]} { lappend pending_keys $key }
    }
    close $handle
}

set corner $::env(CLOCK_CORNER)
set libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set rules {ss max tt nom ff min}
if {![dict exists $libraries $corner]} {
    puts "FAIL inputs: corner $corner is not one of [dict keys $libraries]"
    exit 1
}

read_liberty $kit_lib/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
read_liberty $sram_lib
read_db $::env(LAYOUT_DB)

# one mode's constraints, read as one file like the flow reads them
set ::clock_tree_built 1
set mode_sdc [file rootname $::env(CLOCK_REPORT)].sdc
set handle [open $mode_sdc w]
foreach path $::env(CLOCK_SDC) {
    set input [open $path]
    puts $handle [read $input]
    close $input
}
close $handle
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# the figures are those of the tree itself, without the analysis derates
unset_timing_derate

switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extract {
        extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    }
    default {
        puts "FAIL inputs: parasitics $::env(PARASITICS) is not placement, global_route or extract"
        exit 1
    }
}

# sink classes
# a sink behind a branch gate or clock mux belongs to the balanced tree; one on the port's own
# net (a controller flop) and the gates themselves sit at the root and only get their insertion
set block [ord::get_db_block]
proc driver_cell {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]] > 0} { return port }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clk)?(buf|inv|bufbuf|clkinv|dlygate|clkdlybuf)} $master]} { return $master }
        set input [$inst findITerm A]
        set net [$input getNet]
    }
    return ""
}

proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
    return $late
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner\t$corner"
puts $report "parasitics\t$::env(PARASITICS)"
puts $report "database\t$::env(LAYOUT_DB)"
puts $report "clock\tclass\tsinks\tmin_ns\tmean_ns\tmax_ns\tskew_ns\tslew_max_ns\tlatest\tearliest"

proc verdict {key ok text} {
    global failures pending_keys report
    if {$ok} {
        set line "PASS $key: $text"
    } elseif {$key in $pending_keys} {
        set line "OPEN $key: $text (listed in signoff/pending)"
    } else {
        set line "FAIL $key: $text"
        incr failures
    }
    puts $line
    puts $report "# $line"
}

set checked 0
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    if {![dict exists $short_name $clock]} continue
    set short [dict get $short_name $clock]
    set leaf {}
    set root {}
    set gates {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} continue
        set source [driver_cell $iterm]
        set slew [expr {[sta::Pin_slew $pin rise max] * 1e9}]
        if {$source eq "port"} {
            lappend root [list $arrival $name $slew]
        } else {
            lappend leaf [list $arrival $name $slew]
        }
    }
    set leaf_gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set leaf_gate [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![string match u_occ_* $name]}]
        if {!$leaf_gate && ![string match u_occ_*.u_gate* $name] && ![string match *u_mux.u_cell $name] && $name ne "u_reg_clk_mux.u_cell"} continue
        foreach pin_name {CLK A0 A1} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/$pin_name"]
            if {$pin eq ""} continue
            set arrival [rise_arrival $pin $clock]
            if {$arrival eq ""} continue
            set sink [list $arrival [get_full_name $pin] [expr {[sta::Pin_slew $pin rise max] * 1e9}]]
            if {$leaf_gate} { lappend leaf_gates $sink } else { lappend gates $sink }
        }
    }
    if {[llength $leaf] == 0} {
        puts $report "# $clock reaches only [llength $root] root sinks in this mode"
        continue
    }
    incr checked

    foreach class {leaf root gate leaf_gate} sinks [list $leaf $root $gates $leaf_gates] {
        if {[llength $sinks] == 0} continue
        set sorted [lsort -real -index 0 $sinks]
        set times [lmap sink $sorted { lindex $sink 0 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [lindex $times 0]
        set high [lindex $times end]
        set slew [tcl::mathfunc::max {*}[lmap sink $sorted { lindex $sink 2 }]]
        puts $report [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" $clock $class [llength $sorted] \
            $low $mean $high [expr {$high - $low}] $slew [lindex $sorted end 1] [lindex $sorted 0 1]]
        if {$class eq "leaf"} {
            set insertion $high
            set skew [expr {$high - $low}]
        }
    }

    # latest and earliest sinks of the tree, macros' clock pins and the enable flops apart
    foreach label {macro enable} pattern {*u_macro/clk* *en_q*} {
        set picked [lsearch -all -inline -glob -index 1 $leaf $pattern]
        if {[llength $picked] == 0} continue
        set sorted [lsort -real -index 0 $picked]
        set slew [tcl::mathfunc::max {*}[lmap sink $sorted { lindex $sink 2 }]]
        puts $report [format "%s\t%s\t%d\t%.3f\t-\t%.3f\t-\t%.3f\t%s\t%s" $clock $label [llength $sorted] \
            [lindex $sorted 0 0] [lindex $sorted end 0] $slew [lindex $sorted end 1] [lindex $sorted 0 1]]
    }

    if {[dict exists $insertion_limit $clock] && $corner eq "ss"} {
        set limit [dict get $insertion_limit $clock]
        verdict clock-$short-insertion [expr {$insertion <= $limit}] [format "%s insertion %.3f ns at %s, limit %.1f" $clock $insertion $corner $limit]
    }
    verdict clock-$short-skew [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns over %d sinks at %s, limit %.1f" $clock $skew [llength $leaf] $corner $skew_limit]
}
close $report

if {$checked == 0} {
    puts "FAIL clocks: no clock of the mode was measured"
    exit 1
}
if {$failures} { exit 1 }
