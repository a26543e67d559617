source [file join [file dirname [info script]] setup.tcl]
set start_time [clock milliseconds]

# libraries
set typical_lib $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set corner_libs [list ss $slow_lib tt $typical_lib ff $fast_lib ss_tree $slow_lib tt_tree $typical_lib]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_layout
define_corners {*}[dict keys $corner_libs]
dict for {corner lib} $corner_libs {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib_layout
}
read_db $results_dir/6_cts.odb
set block [ord::get_db_block]
set db [ord::get_db]

# empty die
# the design's cells and nets go, while the die, rows, taps, macros and power grid stay
foreach net [$block getNets] { $net setDoNotTouch 0 }
set removed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed_cells
}
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "clock_lines: $removed_cells cells and $removed_nets nets removed"

# free bands
# a band runs across the whole core between the macro rows or columns, less a clearance to their edges
set macro_clearance 15.0
set core [$block getCoreArea]
proc free_bands {low high spans} {
    set bands {}
    set edge $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $edge} { lappend bands [list $edge $from] }
        set edge [expr {max($edge, $to)}]
    }
    if {$high > $edge} { lappend bands [list $edge $high] }
    return $bands
}
set row_spans {}
set column_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set clearance [dbu $macro_clearance]
    lappend row_spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend column_spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
}
set horizontal_bands [free_bands [$core yMin] [$core yMax] $row_spans]
set vertical_bands [free_bands [$core xMin] [$core xMax] $column_spans]

# power stripes
# a line runs midway between two stripes of the grid, met5 over a horizontal line and met4 beside
# a vertical one, so that every line sees the grid alike
proc stripe_centres {layer_name vertical} {
    set centres {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$vertical && [$box getDY] > 10 * [$box getDX]} { lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] }
                if {!$vertical && [$box getDX] > 10 * [$box getDY]} { lappend centres [expr {([$box yMin] + [$box yMax]) / 2}] }
            }
        }
    }
    return [lsort -integer -unique $centres]
}

set band_margin 10.0
proc line_positions {bands stripes} {
    set positions {}
    foreach low [lrange $stripes 0 end-1] high [lrange $stripes 1 end] {
        set middle [expr {($low + $high) / 2}]
        foreach band $bands {
            lassign $band from to
            if {$middle - $from >= [dbu $::band_margin] && $to - $middle >= [dbu $::band_margin]} { lappend positions $middle }
        }
    }
    return $positions
}
set positions [dict create \
    horizontal [line_positions $horizontal_bands [stripe_centres met5 0]] \
    vertical [line_positions $vertical_bands [stripe_centres met4 1]]]

# repeaters
# every line starts a margin inside the core and holds as many cells as its spacing allows
set masters {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set spacings {400 600 800 1000 1200}
if {[info exists ::env(CLOCK_LINE_MASTERS)]} { set masters $::env(CLOCK_LINE_MASTERS) }
if {[info exists ::env(CLOCK_LINE_SPACINGS)]} { set spacings $::env(CLOCK_LINE_SPACINGS) }
set line_margin 10.0
set lines {}
foreach direction {horizontal vertical} {
    set free [dict get $positions $direction]
    set needed [expr {[llength $masters] * [llength $spacings]}]
    if {[llength $free] < $needed} { error "clock_lines: room for [llength $free] $direction lines, $needed needed" }
    if {$direction eq "horizontal"} {
        set start [expr {[$core xMin] + [dbu $line_margin]}]
        set reach [expr {[$core xMax] - [dbu $line_margin] - $start}]
    } else {
        set start [expr {[$core yMin] + [dbu $line_margin]}]
        set reach [expr {[$core yMax] - [dbu $line_margin] - $start}]
    }
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "clock_lines: no master $master_name" }
        set output [expr {[$master findMTerm Y] eq "NULL" ? "X" : "Y"}]
        set input_box [[lindex [[$master findMTerm A] getMPins] 0] getBBox]
        set pin_x [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
        set pin_y [expr {([$input_box yMin] + [$input_box yMax]) / 2}]
        foreach spacing $spacings {
            set count [expr {int(($reach - [$master getWidth]) / [dbu $spacing]) + 1}]
            if {$count < 3} { error "clock_lines: a $direction line at $spacing um holds $count cells, fewer than three" }
            set free [lassign $free across]
            set name "line_${direction}_[string map {sky130_fd_sc_hd__ {}} $master_name]_$spacing"
            set net [odb::dbNet_create $block ${name}_in]
            set cells {}
            for {set i 0} {$i < $count} {incr i} {
                set along [expr {$start + $i * [dbu $spacing]}]
                set inst [odb::dbInst_create $block $master ${name}_$i]
                if {$direction eq "horizontal"} {
                    $inst setLocation [expr {$along - $pin_x}] [expr {$across - $pin_y}]
                } else {
                    $inst setLocation [expr {$across - $pin_x}] [expr {$along - $pin_y}]
                }
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                $net setSigType CLOCK
                if {$i < $count - 1} {
                    set net [odb::dbNet_create $block ${name}_$i]
                    [$inst findITerm $output] connect $net
                }
                lappend cells $inst
            }
            lappend lines [list $name $direction $master_name $spacing $cells]
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
foreach line $lines { foreach inst [lindex $line 4] { $inst setPlacementStatus FIRM } }
set line_nets {}
foreach line $lines { foreach inst [lrange [lindex $line 4] 0 end-1] { lappend line_nets [[[$inst getFirstOutput] getNet] getName] } }
puts "clock_lines: [llength $lines] lines of [llength [concat {*}[lmap line $lines { lindex $line 4 }]]] cells"

# double rule
# the tree stage's database already holds the rule
set rule_name clock_double
if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
    create_ndr -name $rule_name -width {met3:met4 *2} -spacing {met3:met4 *2}
}
foreach net $line_nets { assign_ndr -ndr $rule_name -net $net }

# clocks
# each line is a clock of its own from the first input, so that both edges run through every stage
foreach line $lines {
    lassign $line name
    create_clock -name $name -period 10.0 [get_pins ${name}_0/A]
}
set_propagated_clock [all_clocks]

# routing
set_layers
global_route -congestion_report_file $reports_dir/clock_lines_congestion.rpt
detailed_route -output_drc $reports_dir/clock_lines_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $results_dir/clock_lines.odb
if {$violations > 0} { error "clock_lines: $violations violations remain after detailed routing, see $reports_dir/clock_lines_drc.rpt" }
set unrouted [lmap name $line_nets { expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]} }]
if {[llength $unrouted]} { error "clock_lines: [llength $unrouted] line nets have no wire, first [lindex $unrouted 0]" }

# parasitics
# each corner's extraction rules are the kit's, as the finishing stage takes them; the wire of
# each net is kept from the ss rules, without pins and with its resistors summed pin to pin
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules {ss max tt nom ff min}
set wires [dict create]
dict for {corner rule} $corner_rules {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rule.calibre
    write_spef -nets $line_nets $results_dir/clock_lines_$corner.spef
    if {$corner ne "ss"} continue
    foreach name $line_nets {
        set net [$block findNet $name]
        dict set wires $name [list [$net getTotalCapacitance 0 1] [$net getTotalResistance 0]]
    }
}
dict for {corner rule} $corner_rules { read_spef -corner $corner $results_dir/clock_lines_$corner.spef }

# tree's wire
# a line here has no neighbours, while the routed tree's double-rule nets run among signal wires;
# the ss_tree and tt_tree corners raise every capacitance of the lines by the ratio of the tree's
# capacitance per um, read at the ss rules, to that of the lines
set handle [open $reports_dir/clock_wire.txt]
if {![regexp {wire_c_ff_per_um\t(\S+)} [read $handle] -> tree_capacitance]} { error "clock_lines: no wire_c_ff_per_um in clock_wire.txt" }
close $handle
set length 0.0
set capacitance 0.0
foreach name $line_nets {
    set length [expr {$length + [um [[[$block findNet $name] getWire] getLength]]}]
    set capacitance [expr {$capacitance + [lindex [dict get $wires $name] 0]}]
}
set line_capacitance [expr {$capacitance / $length}]
set tree_factor [expr {$tree_capacitance / $line_capacitance}]

proc scale_spef {source target factor} {
    set input [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(D_NET \S+) (\S+)$} $line -> head value]} {
            set line "*$head [expr {$value * $factor}]"
        } elseif {[regexp {^\*([A-Z_]+)} $line -> section]} {
        } elseif {$section eq "CAP" && [regexp {^(.*) (\S+)$} $line -> head value]} {
            set line "$head [expr {$value * $factor}]"
        }
        puts $output $line
    }
    close $input
    close $output
}
foreach {corner source} {ss_tree ss tt_tree tt} {
    scale_spef $results_dir/clock_lines_$source.spef $results_dir/clock_lines_$corner.spef $tree_factor
    read_spef -corner $corner $results_dir/clock_lines_$corner.spef
}

# arrival of each launching edge at a pin, and its worse slew, at one corner
proc pin_arrivals {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 5 [get_pins $pin] }
    set arrivals [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\(\S+ (\^|v)\) r \S+:(\S+) f \S+:(\S+)} $line -> edge rise fall]} continue
        dict set arrivals $edge [expr {$rise eq "---" ? $fall : $rise}]
    }
    if {[dict size $arrivals] != 2} { error "clock_lines: no arrival of both edges at $pin at $corner" }
    return $arrivals
}

proc pin_slew {pin corner} {
    sta::with_output_to_variable text { report_slews -scenes $corner -digits 5 [get_pins $pin] }
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} { error "clock_lines: no slew at $pin at $corner" }
    return [expr {max($rise, $fall)}]
}

proc pin_point {inst} {
    set box [[$inst findITerm A] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stages
# the first stage starts from an ideal edge and the last drives nothing, so only those between
# count; a stage runs from its input pin to the next cell's input pin
set corners {ss tt ff ss_tree tt_tree}
set results {}
set extra_masters {}
foreach line $lines {
    lassign $line name direction master spacing cells
    set count [llength $cells]
    set stages [expr {$count - 2}]
    set distance 0.0
    set length 0.0
    set resistance 0.0
    set capacitance 0.0
    set extra_loads 0
    for {set i 1} {$i <= $stages} {incr i} {
        lassign [pin_point [lindex $cells $i]] x0 y0
        lassign [pin_point [lindex $cells $i+1]] x1 y1
        set distance [expr {$distance + [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
        set net [$block findNet ${name}_$i]
        set length [expr {$length + [um [[$net getWire] getLength]]}]
        lassign [dict get $wires ${name}_$i] net_capacitance net_resistance
        set capacitance [expr {$capacitance + $net_capacitance}]
        set resistance [expr {$resistance + $net_resistance}]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] in $cells} continue
            incr extra_loads
            lappend extra_masters [[[$iterm getInst] getMaster] getName]
        }
    }
    set row [dict create direction $direction master [string map {sky130_fd_sc_hd__ {}} $master] spacing $spacing \
        cells $count stages $stages distance [expr {$distance / $stages}] length [expr {$length / $stages}] \
        resistance [expr {$resistance / $stages}] capacitance [expr {$capacitance / $stages}] extra_loads $extra_loads]
    foreach corner $corners {
        set delays {}
        set slew 0.0
        set previous [pin_arrivals ${name}_1/A $corner]
        for {set i 2} {$i < $count} {incr i} {
            set next [pin_arrivals ${name}_$i/A $corner]
            lappend delays [expr {([dict get $next ^] - [dict get $previous ^] + [dict get $next v] - [dict get $previous v]) / 2.0}]
            set slew [expr {max($slew, [pin_slew ${name}_$i/A $corner])}]
            set previous $next
        }
        set delay [tcl::mathop::+ {*}$delays]
        dict set row delay_$corner [expr {$delay / $stages}]
        dict set row spread_$corner [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
        dict set row per_mm_$corner [expr {1000.0 * $delay / $distance}]
        dict set row slew_$corner $slew
    }
    lappend results $row
}

# choice
# a master and spacing qualify when the slew at the next input meets the tree's aim at ss and the
# clock-pin limit at tt in both directions; the slower direction at ss ranks them
set slew_limits {ss 0.25 tt 0.15}
proc best_choice {results slow typical} {
    set pairs [dict create]
    foreach row $results { dict lappend pairs [list [dict get $row master] [dict get $row spacing]] $row }
    set best ""
    dict for {key pair} $pairs {
        set fits 1
        set slower ""
        foreach row $pair {
            if {[dict get $row slew_$slow] > [dict get $::slew_limits ss] || [dict get $row slew_$typical] > [dict get $::slew_limits tt]} { set fits 0 }
            if {$slower eq "" || [dict get $row per_mm_$slow] > [dict get $slower per_mm_$slow]} { set slower $row }
        }
        if {$fits && ($best eq "" || [dict get $slower per_mm_$slow] < [dict get $best per_mm_$slow])} { set best $slower }
    }
    if {$best eq ""} { return "none meets [dict get $::slew_limits ss] ns at ss and [dict get $::slew_limits tt] ns at tt" }
    return [format "%s at %s um, %.3f ns/mm at ss (%s), slew %.3f ns at ss and %.3f ns at tt" \
        [dict get $best master] [dict get $best spacing] [dict get $best per_mm_$slow] [dict get $best direction] \
        [dict get $best slew_$slow] [dict get $best slew_$typical]]
}

# report
set run_time [expr {([clock milliseconds] - $start_time) / 1000.0}]
set report [open $reports_dir/clock_lines.txt w]
puts $report "database\t6_cts, emptied"
set rule [$block findNonDefaultRule $rule_name]
foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    if {$layer ni {met3 met4}} continue
    puts $report "rule\t$rule_name $layer width [format %.2f [um [$layer_rule getWidth]]] um, spacing [format %.2f [um [$layer_rule getSpacing]]] um"
}
puts $report "router_violations\t$violations"
puts $report "extra_loads\t[llength $extra_masters] [lsort -unique $extra_masters]"
foreach direction {horizontal vertical} {
    set length 0.0
    set capacitance 0.0
    set resistance 0.0
    foreach row $results {
        if {[dict get $row direction] ne $direction} continue
        set stages [dict get $row stages]
        set length [expr {$length + $stages * [dict get $row length]}]
        set capacitance [expr {$capacitance + $stages * [dict get $row capacitance]}]
        set resistance [expr {$resistance + $stages * [dict get $row resistance]}]
    }
    puts $report [format "wire_%s\t%.4f fF/um, %.4f ohm/um at ss" $direction [expr {$capacitance / $length}] [expr {$resistance / $length}]]
}
puts $report [format "tree_factor\t%.3f (tree %.4f fF/um, lines %.4f fF/um at ss)" $tree_factor $tree_capacitance $line_capacitance]
puts $report "run_time_s\t[format %.1f $run_time]"
puts $report ""
set columns {
    direction master spacing cells stages distance length resistance capacitance delay_ss spread_ss slew_ss per_mm_ss
    slew_tt per_mm_tt slew_ff per_mm_ff slew_ss_tree per_mm_ss_tree slew_tt_tree extra_loads
}
set headings {
    direction master spacing_um cells stages pin_um wire_um wire_r_ohm wire_c_ff stage_ss_ns spread_ss_ns slew_ss_ns ss_ns_per_mm
    slew_tt_ns tt_ns_per_mm slew_ff_ns ff_ns_per_mm slew_ss_tree_ns ss_tree_ns_per_mm slew_tt_tree_ns extra_loads
}
set formats {%-10s %-9s %10s %5s %6s %6.0f %7.0f %10.1f %9.1f %11.3f %12.3f %10.3f %12.3f %10.3f %12.3f %10.3f %12.3f %15.3f %17.3f %15.3f %11s}
puts $report [format [regsub -all {\.\d+f} [join $formats] s] {*}$headings]
foreach row $results {
    puts $report [format [join $formats] {*}[lmap column $columns { dict get $row $column }]]
}
puts $report ""
puts $report "recommended\t[best_choice $results ss tt]"
puts $report "recommended_tree\t[best_choice $results ss_tree tt_tree]"
close $report
puts "clock_lines: report $reports_dir/clock_lines.txt"
