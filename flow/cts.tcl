source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

load_stage 5_1_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -masters $padded_masters -left 1 -right 1

# clock cells at full drive
# placement repair shrank the gates and muxes while their outputs were ideal
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_mux_master sky130_fd_sc_hd__mux2_8
foreach pattern {u_occ_core.u_gate* u_occ_out.u_gate*} {
    foreach inst [find_insts $pattern] { $inst swapMaster [$db findMaster $clock_gate_master] }
}
foreach name {u_occ_core.u_mux.u_cell u_occ_out.u_mux.u_cell u_reg_clk_mux.u_cell} {
    [$block findInst $name] swapMaster [$db findMaster $clock_mux_master]
}

# trunks
# each clock port feeds its controller or mux over a chain of large inverters placed by this
# script along a path clear of the macros; the tree builder and repair leave these nets alone
set trunk_cell_master sky130_fd_sc_hd__clkinv_16
set trunk_spacing 800.0
set trunk_group_span 150.0
set trunk_macro_clearance 5.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($trunk_macro_clearance * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc blocked_length {x0 y0 x1 y1} {
    set length 0
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
            set length [expr {$length + max(0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
        } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
            set length [expr {$length + max(0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
        }
    }
    return $length
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 1 }
    }
    return 0
}

# a path is an L, or runs through the middle of a gap or channel between macros,
# whichever crosses the least macro area and then the least length
proc trunk_path {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set lanes_x {}
    set lanes_y {}
    foreach a $::macro_boxes {
        lappend lanes_x [expr {[lindex $a 0] - 1000}] [expr {[lindex $a 2] + 1000}]
        lappend lanes_y [expr {[lindex $a 1] - 1000}] [expr {[lindex $a 3] + 1000}]
        foreach b $::macro_boxes {
            if {[lindex $b 0] >= [lindex $a 2]} { lappend lanes_x [expr {([lindex $a 2] + [lindex $b 0]) / 2}] }
            if {[lindex $b 1] >= [lindex $a 3]} { lappend lanes_y [expr {([lindex $a 3] + [lindex $b 1]) / 2}] }
        }
    }
    set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
    foreach x [lsort -unique -integer $lanes_x] { lappend candidates [list $from [list $x $y0] [list $x $y1] $to] }
    foreach y [lsort -unique -integer $lanes_y] { lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to] }
    set best ""
    foreach path $candidates {
        set blocked 0
        set length 0
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set blocked [expr {$blocked + [blocked_length {*}$a {*}$b]}]
            set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        }
        if {$best eq "" || $blocked < [lindex $best 0] || ($blocked == [lindex $best 0] && $length < [lindex $best 1])} {
            set best [list $blocked $length $path]
        }
    }
    return [lindex $best 2]
}

# the first cell stands at the port and the rest evenly along the path, so that each drives an
# equal share of the wire, an even count of them since they invert; a cell that would land in a
# macro moves on past it
proc trunk_points {path spacing} {
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set count [expr {max(2, 2 * int(ceil($length / (2.0 * $spacing))))}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        set distance [expr {max($spacing / 80.0, $i * $length / double($count))}]
        while 1 {
            set point [path_point $path $distance]
            if {![inside_macro {*}$point] || $distance >= $length} break
            set distance [expr {$distance + $spacing / 20.0}]
        }
        lappend points $point
    }
    return $points
}

proc path_point {path distance} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            return [list [expr {$x0 + ($x1 - $x0) * $distance / $length}] [expr {$y0 + ($y1 - $y0) * $distance / $length}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}

# loads of a port's net, looking through buffers and inverter pairs that earlier repair put there
proc port_loads {net} {
    set loads {}
    set cells {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|bufbuf)_} $master]} {
                lappend cells $inst
                lappend nets [list [[$inst getFirstOutput] getNet] $inverted]
            } elseif {[regexp {__(clk)?inv_} $master]} {
                lappend cells $inst
                lappend nets [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
            } elseif {$inverted} {
                error "cts: [$inst getName] takes the inverted port clock"
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $cells]
}

proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_trunk {port_name} {
    global block db dbu trunk_cell_master trunk_spacing trunk_group_span
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    lassign [port_loads $port_net] loads cells
    foreach iterm $loads { $iterm disconnect }
    foreach inst $cells {
        set out_net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL" && $out_net ne $port_net} { odb::dbNet_destroy $out_net }
    }

    # loads within a group span share the last cell of one branch
    set groups {}
    foreach iterm $loads {
        set point [iterm_point $iterm]
        set placed 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            set first [lindex $groups $g 0]
            if {abs([lindex $first 0] - [lindex $point 0]) + abs([lindex $first 1] - [lindex $point 1]) < $trunk_group_span * $dbu} {
                lset groups $g [concat [lindex $groups $g] [list [list {*}$point $iterm]]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list [list {*}$point $iterm]] }
    }

    set box [$port getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set master [$db findMaster $trunk_cell_master]
    set output_pin [expr {[$master findMTerm Y] eq "NULL" ? "X" : "Y"}]
    set count 0
    set branch 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set target [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
        set net $port_net
        set index 0
        foreach point [trunk_points [trunk_path $start $target] [expr {$trunk_spacing * $dbu}]] {
            set name "${port_name}_trunk_${branch}_$index"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm $output_pin] connect $net
            $net setSigType CLOCK
            incr index
            incr count
        }
        foreach load $group { [lindex $load 2] connect $net }
        incr branch
    }
    puts "cts: trunk of $port_name has $count cells in $branch branches"
}

# leaf gates
# each leaf gate moves to the centroid of the flops that it drives, since nothing is built below
# it and its output net stands as a leaf cluster of the tree; sdlclkp_4 is 0.05 ns faster than
# the RTL's sdlclkp_2 at eight flops
set leaf_gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set leaf_gate_cells [leaf_gates]
foreach gate $leaf_gate_cells { $gate swapMaster $leaf_gate_master }

# wide leaf gates get a twin
# A gate whose flops lie far apart drives too much wire for the clock-pin slew limit at tt: in R12e
# the slew at every flop of a gate followed the half perimeter of its flops, 140 ps from about
# 110 um to 223 ps at 333 um, with the flops placed along their data paths. A gate whose flops
# span at least leaf_split_span um gets a twin, named with _bN, that takes the flops beyond the
# median along the longer side of their box, until every gate's flops span less, and each gate
# moves to its flops' centroid.
set leaf_split_span 100.0
proc leaf_gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list {*}[iterm_point $iterm] $iterm] }
    }
    if {[llength $sinks] == 0} { error "cts: leaf gate [$gate getName] drives no flop" }
    return $sinks
}
proc leaf_gate_to_centroid {gate} {
    global leaf_gate_master
    set sinks [leaf_gate_sinks $gate]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
    $gate setLocation [expr {round($x - [$leaf_gate_master getWidth] / 2)}] [expr {round($y - [$leaf_gate_master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
}
set leaf_twins {}
set gates $leaf_gate_cells
while {[llength $gates]} {
    set gates [lassign $gates gate]
    leaf_gate_to_centroid $gate
    set sinks [leaf_gate_sinks $gate]
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($dx + $dy) < $leaf_split_span * $dbu} continue
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
    set moved [lmap sink [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $sink 2 }]
    set stem [regsub {\.u_cell$} [$gate getName] {}]
    set index 1
    while {[$block findInst "${stem}_b$index.u_cell"] ne "NULL"} { incr index }
    set twin [copy_leaf_gate $gate "${stem}_b$index.u_cell" $moved]
    lappend leaf_twins $twin
    lappend gates $gate $twin
}
set leaf_gate_cells [concat $leaf_gate_cells $leaf_twins]
if {[llength $leaf_gate_cells]} { detailed_placement }
puts "cts: [llength $leaf_gate_cells] leaf gates at the centroids of their flops, [llength $leaf_twins] of them twins where flops spanned $leaf_split_span um or more"

foreach port_name {core_clk out_clk reg_clk scan_clk} { build_trunk $port_name }
source [file join [file dirname [info script]] clock_tree.tcl]
global_connect
detailed_placement
set trunk_cells [concat [find_insts *_trunk_*] $tree_cells]
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
# the tap nets stay free for the tree builder
set trunk_nets {}
foreach inst $trunk_cells {
    set name [[[$inst getFirstOutput] getNet] getName]
    if {$name ni $tap_nets} { lappend trunk_nets $name }
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells [lmap inst $trunk_cells { $inst getName }]]
set_dont_touch [get_cells -hierarchical {*u_gate*.u_cell *u_mux.u_cell}]
set_dont_touch [get_cells u_reg_clk_mux.u_cell]
estimate_parasitics -placement

# leaf trees
# only the listed nets get a tree: the core taps, the out_clk branch gates and the reg_clk mux
set cts_options {}
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set leaf_nets $tap_nets
foreach inst [find_insts u_occ_out.u_gate*] { lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName] }
lappend leaf_nets [[[[$block findInst u_reg_clk_mux.u_cell] findITerm X] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size 24 {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# heavy taps
# A tap whose net drives more than tap_split_loads cells comes late: in R14p a tap with 56 leaf
# gates on its net reached its flops 0.74 ns after its own output, against 0.47 ns for a tap with
# 16, and set the insertion at 4.199 ns. Such a tap gets a twin on the same input, which takes the
# half of the loads that lies along the far end of their longer span and stands at their centroid.
set tap_split_loads 24
set tap_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set tap_twins {}
foreach inst $tap_cells {
    set tap_net [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$tap_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list {*}[iterm_point $iterm] $iterm] }
    }
    if {[llength $loads] <= $tap_split_loads} continue
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $moved { lindex $load 0 }]] / [llength $moved]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / [llength $moved]}]
    set name "[$inst getName]_b"
    set twin [odb::dbInst_create $block $tap_master $name]
    $twin setLocation [expr {round($x - [$tap_master getWidth] / 2)}] [expr {round($y - [$tap_master getHeight] / 2)}]
    $twin setPlacementStatus PLACED
    set input_net [[$inst findITerm A] getNet]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$twin findITerm A] connect $input_net
    $input_net setDoNotTouch $held
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    set tap_held [$tap_net isDoNotTouch]
    $tap_net setDoNotTouch 0
    foreach load $moved {
        set iterm [lindex $load 2]
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $twin_net
        $load_inst setDoNotTouch $held
    }
    $tap_net setDoNotTouch $tap_held
    $twin_net setDoNotTouch $tap_held
    $twin setDoNotTouch 1
    dict set tap_gates $name [dict get $tap_gates [$inst getName]]
    lappend tap_twins $twin
}
set tap_cells [concat $tap_cells $tap_twins]
if {[llength $tap_twins]} {
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: [llength $tap_twins] taps with more than $tap_split_loads loads split"

# tap balance
# the leaf trees differ in size, so a tap whose latest sink comes early gets delay cells ahead
# of it until it lies within one step of the latest tap. The target stays that of the tree as
# built, and a cell goes in only where the gap holds its whole delay, which is about twice as
# long for the first cell, since it drives the tap inverter's large input.
set tap_delay_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set tap_step 0.15
set first_step 0.38
set tap_sinks [dict create]
foreach inst $tap_cells {
    set sinks {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {__((clk)?(buf|inv|bufbuf|dlygate|clkdlybuf)|sdlclkp)} $master]} {
                lappend nets [[$load getFirstOutput] getNet]
            } elseif {[regexp {__dlx} $master]} {
                # a lock-up latch's enable pin reports its rising edge from the falling clock edge
                continue
            } else {
                lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    dict set tap_sinks [$inst getName] $sinks
}
proc tap_latest {name} {
    set latest 0.0
    foreach pin [dict get $::tap_sinks $name] { set latest [expr {max($latest, [sta::Pin_arrival $pin rise max])}] }
    return [expr {$latest * 1e9}]
}
set latest [dict map {name sinks} $tap_sinks { tap_latest $name }]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set first_early [expr {$target - [tcl::mathfunc::min {*}[dict values $latest]]}]
set gate_taps [dict create]
dict for {name time} $latest { dict lappend gate_taps [dict get $tap_gates $name] [list $time $name] }
dict for {gate taps} $gate_taps {
    set taps [lsort -real -index 0 $taps]
    puts "cts: $gate taps as built from [format %.3f [lindex $taps 0 0]] to [format %.3f [lindex $taps end 0]] ns, latest [lindex $taps end 1]"
}
dict for {name time} $latest { if {$time == $target} { puts "cts: latest tap $name at [format %.3f $time] ns" } }
foreach {name time} [lsort -stride 2 -index 1 -real -decreasing $latest] {
    if {$time < $target - 0.3} break
    set inst [$block findInst $name]
    set loads [llength [[[$inst getFirstOutput] getNet] getITerms]]
    puts "cts: late tap $name at [format %.3f $time] ns, tap output [format %.3f [expr {[sta::Pin_arrival [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]] rise max] * 1e9}]] ns, [expr {$loads - 1}] loads, [llength [dict get $tap_sinks $name]] sinks, at [$inst getLocation]"
}
set tap_delay_cells {}
set delayed {}
for {set round 0} {$round < 20} {incr round} {
    set added 0
    dict for {name time} $latest {
        set step [expr {$name in $delayed ? $tap_step : $first_step}]
        if {$target - $time < $step} continue
        set inst [$block findInst $name]
        set pin [$inst findITerm A]
        set net [$pin getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set cell_name "${name}_delay_$round"
        set cell [odb::dbInst_create $block $tap_delay_master $cell_name]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        $pin disconnect
        [$cell findITerm A] connect $net
        set new_net [odb::dbNet_create $block "${cell_name}_net"]
        $new_net setSigType CLOCK
        [$cell findITerm X] connect $new_net
        $pin connect $new_net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend tap_delay_cells $cell_name
        if {$name ni $delayed} { lappend delayed $name }
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
    set latest [dict map {name sinks} $tap_sinks { tap_latest $name }]
}
puts "cts: core_clk taps spread over [format %.3f $first_early] ns as built"
set early [dict map {name time} $latest { expr {$target - $time} }]
set late [tcl::mathfunc::max {*}[dict values $latest]]
puts "cts: core_clk taps end within [format %.3f [tcl::mathfunc::max {*}[dict values $early]]] ns of [format %.3f $target] ns, latest [format %.3f $late] ns, [llength $tap_delay_cells] delay cells"
global_connect
if {[llength $tap_delay_cells]} {
    detailed_placement
    estimate_parasitics -placement

    # a tap that the balance and legalization left later than the target gives back its last
    # delay cell (R12h: a ring tap with three cells came 0.07 ns past the target)
    set trimmed 0
    for {set round 0} {$round < 4} {incr round} {
        set removed 0
        dict for {name sinks} $tap_sinks {
            if {[tap_latest $name] <= $target} continue
            set inst [$block findInst $name]
            set pin [$inst findITerm A]
            set net [$pin getNet]
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![string match ${name}_delay_* [$driver getName]]} continue
            set in_net [[$driver findITerm A] getNet]
            foreach object [list $inst $net $driver $in_net] { $object setDoNotTouch 0 }
            $pin disconnect
            set tap_delay_cells [lsearch -all -inline -not -exact $tap_delay_cells [$driver getName]]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $pin connect $in_net
            $inst setDoNotTouch 1
            $in_net setDoNotTouch 1
            incr removed
        }
        if {$removed == 0} break
        incr trimmed $removed
        estimate_parasitics -placement
    }
    puts "cts: $trimmed delay cells taken back from taps past the target"
    set_dont_touch [get_cells $tap_delay_cells]
    set_dont_touch [get_nets [lmap name $tap_delay_cells { string cat $name _net }]]
}

# early leaf gates
# a leaf gate sits among its flops and nothing is built below it, so the gates near their tap
# clocked their flops up to 0.6 ns ahead of the latest sinks (R14i: 898 extractor flops behind 180
# gates under 3.45 ns at ss, skew 0.626 ns before the closing round); a gate whose latest flop comes
# more than gate_window ahead of the tap target gets a delay cell at its clock input
set gate_delay_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set gate_window 0.36
proc gate_latest {gate} {
    set latest 0.0
    foreach sink [leaf_gate_sinks $gate] {
        set iterm [lindex $sink 2]
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set latest [expr {max($latest, [sta::Pin_arrival $pin rise max])}]
    }
    return [expr {$latest * 1e9}]
}
set gate_delay_cells {}
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach gate $leaf_gate_cells {
        if {$target - [gate_latest $gate] < $gate_window} continue
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        $gate setDoNotTouch 0
        $net setDoNotTouch 0
        set cell_name "leaf_gate_delay_[llength $gate_delay_cells]"
        set cell [odb::dbInst_create $block $gate_delay_master $cell_name]
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        $pin disconnect
        [$cell findITerm A] connect $net
        set new_net [odb::dbNet_create $block "${cell_name}_net"]
        $new_net setSigType CLOCK
        [$cell findITerm X] connect $new_net
        $pin connect $new_net
        $gate setDoNotTouch 1
        $net setDoNotTouch 1
        lappend gate_delay_cells $cell_name
        incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
set gate_times [lmap gate $leaf_gate_cells { gate_latest $gate }]
puts "cts: [llength $gate_delay_cells] delay cells at early leaf gates, gates' latest flops from [format %.3f [tcl::mathfunc::min {*}$gate_times]] to [format %.3f [tcl::mathfunc::max {*}$gate_times]] ns against a target of [format %.3f $target] ns"
if {[llength $gate_delay_cells]} {
    global_connect
    detailed_placement
    set_dont_touch [get_cells $gate_delay_cells]
    set_dont_touch [get_nets [lmap name $gate_delay_cells { string cat $name _net }]]
}
estimate_parasitics -placement

# scan clock balance
# in shift every flop runs on scan_clk behind one of the three muxes, and functional paths
# between the domains are timed there too, so the scan trunk's branches get delay cells until
# the domains' arrivals centre on each other
set balance_master [$db findMaster sky130_fd_sc_hd__clkbuf_2]
set balance_step 0.15
set scan_muxes {
    core_clk u_occ_core.u_mux.u_cell
    out_clk u_occ_out.u_mux.u_cell
    reg_clk u_reg_clk_mux.u_cell
}

proc pin_time {pin} { expr {[sta::Pin_arrival [get_pins $pin] rise max] * 1e9} }

# the middle of a domain's arrivals, so that domains of unlike spread centre on each other
proc tree_middle {clock} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^u_occ_(core|out)\.} $inst] && ![string match *en_q* $inst]} continue
        lappend times [expr {[sta::Pin_arrival $pin rise max] * 1e9}]
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set after_mux [dict create]
dict for {clock mux} $scan_muxes {
    dict set after_mux $clock [expr {[tree_middle $clock] - [pin_time "$mux/A0"]}]
}
create_clock -name scan_balance -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
set balance_cells {}
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    set totals [dict create]
    dict for {clock mux} $scan_muxes {
        dict set totals $clock [expr {[pin_time "$mux/A1"] + [dict get $after_mux $clock]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $totals]]
    set added 0
    dict for {clock mux} $scan_muxes {
        if {$latest - [dict get $totals $clock] < $balance_step} continue
        set inst [$block findInst $mux]
        set pin [$inst findITerm A1]
        set net [$pin getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set name "scan_balance_[regsub -all {_clk$} $clock {}]_$round"
        set cell [odb::dbInst_create $block $balance_master $name]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        $pin disconnect
        [$cell findITerm A] connect $net
        set new_net [odb::dbNet_create $block "${name}_net"]
        [$cell findITerm X] connect $new_net
        $pin connect $new_net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend balance_cells $name
        incr added
    }
    if {$added == 0} break
}
dict for {clock total} $totals { puts "cts: scan_clk reaches the middle of the $clock tree at [format %.3f $total] ns" }
delete_clock [get_clocks scan_balance]
global_connect
if {[llength $balance_cells]} {
    detailed_placement
    set_dont_touch [get_cells $balance_cells]
    set_dont_touch [get_nets $balance_cells]
}

# timing after the tree
# the port budgets follow the tree once it is built, so the constraints are read again; setup is
# repaired in func, whose paths the test modes share, and hold in every mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set setup_margin 0.0
set hold_margin 0.05
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
read_modes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 6_cts
save_stage 6_cts
