# core_clk distribution
set max_tap_sinks 400
set max_tap_span 450.0
set min_tap_sinks 30
set tap_merge_distance 300.0
set repeater_spacing 1000.0
set parity_stretch 300.0
set flat_reach 100.0
set node_reach 300.0
set max_parts 6
set direct_sinks 48
set direct_cluster_sinks 24
set direct_cluster_span 300.0
set repeater_master [$db findMaster sky130_fd_sc_hd__clkinv_16]

# a point inside a macro's halo moves to the nearest edge of that halo, clear of it
# A node moved out of a halo keeps at least the node reach from its parent where an edge allows,
# since a node pulled back beside its parent spends a stage on fanout alone.
proc clear_point {point {parent ""}} {
    lassign $point x y
    set margin [dbu 8.0]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} continue
        set moves [list [list [expr {$bx0 - $margin}] $y] [list [expr {$bx1 + $margin}] $y] \
            [list $x [expr {$by0 - $margin}]] [list $x [expr {$by1 + $margin}]]]
        set best ""
        foreach move $moves {
            set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
            if {$parent ne "" && abs([lindex $move 0] - [lindex $parent 0]) + abs([lindex $move 1] - [lindex $parent 1]) < [dbu $::node_reach]} {
                set distance [expr {$distance + [dbu 100000.0]}]
            }
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $move] }
        }
        return [lindex $best 1]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc path_length {path} {
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one inverter of the tree at a point, driven by a net; returns its output net
proc tree_cell {point net} {
    global block repeater_master tree_cells
    set name "core_clk_tree_[llength $tree_cells]"
    set inst [odb::dbInst_create $block $repeater_master $name]
    lassign [clear_point $point] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm Y] connect $out
    $out setSigType CLOCK
    lappend tree_cells $inst
    return $out
}

# inverters along a path clear of the macros, the first at the near end and the rest at most one
# spacing apart; the last wire runs to the far end, where the next inverters stand
proc tree_stretch {net from to {extra 0}} {
    global dbu repeater_spacing
    set path [trunk_path $from $to]
    set length [path_length $path]
    set count [expr {max(1, int(ceil($length / ($repeater_spacing * $dbu)))) + $extra}]
    for {set i 0} {$i < $count} {incr i} {
        set net [tree_cell [path_point $path [expr {$length * $i / $count}]] $net]
    }
    return [list $net $count]
}

# A leaf gate counts as three times the flops behind it. The gates hang on the tap's own net, and
# at one or two times their flops the taps' nets carried up to 80 gates and came 0.2 ns late.
proc sink_weight {sinks} {
    return [tcl::mathop::+ 0 {*}[lmap sink $sinks { lindex $sink 3 }]]
}

proc clock_sink {iterm} {
    set inst [$iterm getInst]
    set weight 1
    set gate 0
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        set weight [expr {3 * ([llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
        set gate 1
    }
    return [list {*}[pin_point $iterm] $iterm $weight $gate]
}

# sinks split into quarters until each part is small enough for two leaf levels
proc split_sinks {sinks {max_tap_sinks ""} {max_tap_span ""}} {
    global dbu
    if {$max_tap_sinks eq ""} { set max_tap_sinks $::max_tap_sinks }
    if {$max_tap_span eq ""} { set max_tap_span $::max_tap_span }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set span [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[sink_weight $sinks] <= $max_tap_sinks && $span <= $max_tap_span * $dbu} { return [list $sinks] }
    if {$span < [dbu 20.0]} { return [list $sinks] }
    set xm [expr {($x0 + $x1) / 2.0}]
    set ym [expr {($y0 + $y1) / 2.0}]
    set quarters [dict create]
    foreach sink $sinks {
        dict lappend quarters [list [expr {[lindex $sink 0] > $xm}] [expr {[lindex $sink 1] > $ym}]] $sink
    }
    set parts {}
    dict for {quarter members} $quarters { lappend parts {*}[split_sinks $members $max_tap_sinks $max_tap_span] }
    return $parts
}

# a node stands at the point of its taps' box nearest to its parent, so that no path turns back,
# but at least the node reach away from the parent toward the taps' median, so that no two
# fanout stages stand together
proc node_point {taps point} {
    lassign [nearest_point $taps $point] x y
    lassign $point px py
    set reach [expr {abs($x - $px) + abs($y - $py)}]
    if {$reach >= [dbu $::node_reach]} { return [list $x $y] }
    set xs [lsort -real [lmap tap $taps { lindex $tap 0 0 }]]
    set ys [lsort -real [lmap tap $taps { lindex $tap 0 1 }]]
    set mx [lindex $xs [expr {[llength $xs] / 2}]]
    set my [lindex $ys [expr {[llength $ys] / 2}]]
    set distance [expr {abs($mx - $px) + abs($my - $py)}]
    if {$distance <= [dbu $::node_reach]} { return [list $mx $my] }
    set share [expr {[dbu $::node_reach] / double($distance)}]
    return [list [expr {$px + ($mx - $px) * $share}] [expr {$py + ($my - $py) * $share}]]
}

# taps split into quarters, until a part holds at most four: the taps are halved at their median
# along the longer side of their box, and each half once more along its own longer side. One
# median point for both axes cut the branch of the FIFOs, whose taps crowd the east edge, into
# strips that ran from the die centre to that edge.
proc tap_halves {taps} {
    if {[llength $taps] < 2} { return [list $taps] }
    set xs [lsort -real [lmap tap $taps { lindex $tap 0 0 }]]
    set ys [lsort -real [lmap tap $taps { lindex $tap 0 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index [list 0 $axis] $taps]
    set middle [expr {[llength $taps] / 2}]
    return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

proc tap_quarters {taps} {
    if {[llength $taps] <= 4} { return [lmap tap $taps { list $tap }] }
    set quarters {}
    foreach half [tap_halves $taps] {
        foreach quarter [tap_halves $half] {
            if {[llength $quarter]} { lappend quarters $quarter }
        }
    }
    return $quarters
}

proc nearest_point {taps point} {
    set xs [lsort -real [lmap tap $taps { lindex $tap 0 0 }]]
    set ys [lsort -real [lmap tap $taps { lindex $tap 0 1 }]]
    lassign $point x y
    return [list [expr {min(max($x, [lindex $xs 0]), [lindex $xs end])}] [expr {min(max($y, [lindex $ys 0]), [lindex $ys end])}]]
}

# a node stands at the point of its taps' box nearest to its parent, so that no path turns back,
# but at least the node reach away from the parent toward the taps' median, so that no two
# fanout stages stand together
proc node_point {taps point} {
    lassign [nearest_point $taps $point] x y
    lassign $point px py
    set reach [expr {abs($x - $px) + abs($y - $py)}]
    if {$reach >= [dbu $::node_reach]} { return [list $x $y] }
    set xs [lsort -real [lmap tap $taps { lindex $tap 0 0 }]]
    set ys [lsort -real [lmap tap $taps { lindex $tap 0 1 }]]
    set mx [lindex $xs [expr {[llength $xs] / 2}]]
    set my [lindex $ys [expr {[llength $ys] / 2}]]
    set distance [expr {abs($mx - $px) + abs($my - $py)}]
    if {$distance <= [dbu $::node_reach]} { return [list $mx $my] }
    set share [expr {[dbu $::node_reach] / double($distance)}]
    return [list [expr {$px + ($mx - $px) * $share}] [expr {$py + ($my - $py) * $share}]]
}

# every part of a node starts with an inverter there and runs to its own node over repeaters.
# At the root beside the gate, a part whose node would stand there too gives its own parts to
# the root instead, up to six, so that no stage is spent on fanout alone. A tap ends in an
# inverter of its own, and in one more where the count would leave the tap inverted; where the
# run to the tap is long, the stretch takes one repeater more instead.
proc tree_node {net point parity taps {root 0}} {
    global tap_nets tap_cells tree_cells dbu
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] tap_point sinks
        set length [path_length [trunk_path $point $tap_point]]
        set count [expr {max(1, int(ceil($length / ($::repeater_spacing * $dbu))))}]
        set extra [expr {($parity + $count) % 2 == 0 && $length >= [dbu $::parity_stretch]}]
        lassign [tree_stretch $net $point $tap_point $extra] net count
        set parity [expr {$parity + $count}]

        # Leaf gates and flops get tap inverters apart, fed from one net, so that the tap balance
        # delays each on its own: a gate is about 0.4 ns slower than the flops' leaf tree, and on
        # one net the flops of a small tap came that much early.
        if {$parity % 2 == 0} { set net [tree_cell $tap_point $net] }
        set gate_sinks [lsearch -all -inline -index 4 $sinks 1]
        set flop_sinks [lsearch -all -inline -index 4 $sinks 0]

        # a small tap spread along a macro would get a slow leaf tree of buffers, so its sinks
        # are driven in small clusters by inverters of their own and get no leaf tree
        if {[sink_weight $sinks] <= $::direct_sinks} {
            foreach part [list $gate_sinks $flop_sinks] {
                if {[llength $part] == 0} continue
                foreach cluster [split_sinks $part $::direct_cluster_sinks $::direct_cluster_span] {
                    set cluster_net [tree_cell [clear_point [centroid $cluster]] $net]
                    foreach sink $cluster { [lindex $sink 2] connect $cluster_net }
                    lappend tap_cells [lindex $tree_cells end]
                    dict set ::tap_gates [[lindex $tree_cells end] getName] $::tree_gate
                }
            }
            return
        }
        if {[llength $gate_sinks]} {
            set gate_net [tree_cell $tap_point $net]
            foreach sink $gate_sinks { [lindex $sink 2] connect $gate_net }
            lappend tap_cells [lindex $tree_cells end]
            dict set ::tap_gates [[lindex $tree_cells end] getName] $::tree_gate
        }
        if {[llength $flop_sinks]} {
            set flop_net [tree_cell $tap_point $net]
            foreach sink $flop_sinks { [lindex $sink 2] connect $flop_net }
            lappend tap_nets [$flop_net getName]
            lappend tap_cells [lindex $tree_cells end]
            dict set ::tap_gates [[lindex $tree_cells end] getName] $::tree_gate
        }
        return
    }
    set node_point [expr {$root ? $point : [clear_point [node_point $taps $point] $point]}]
    if {!$root} {
        lassign [tree_stretch $net $point $node_point] net count
        set parity [expr {$parity + $count}]
    }

    set parts [tap_quarters $taps]
    set flat {}
    foreach part $parts {
        set part_point [nearest_point $part $node_point]
        set reach [expr {abs([lindex $part_point 0] - [lindex $node_point 0]) + abs([lindex $part_point 1] - [lindex $node_point 1])}]
        if {$root && [llength $part] > 1 && $reach < [dbu $::flat_reach]} {
            set sub [tap_quarters $part]
            if {[llength $parts] - 1 + [llength $flat] + [llength $sub] <= $::max_parts} {
                lappend flat {*}$sub
                continue
            }
        }
        lappend flat $part
    }
    foreach part $flat { tree_node $net $node_point $parity $part }
}

set tree_cells {}
set tap_gates [dict create]
set tap_nets {}
set tap_cells {}
foreach gate [find_insts u_occ_core.u_gate*] {
    set gate_net [[$gate findITerm GCLK] getNet]
    set tree_gate [$gate getName]
    lassign [port_loads $gate_net] loads cells
    foreach iterm $loads { $iterm disconnect }
    foreach inst $cells {
        set out_net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$out_net ne "NULL" && $out_net ne $gate_net} { odb::dbNet_destroy $out_net }
    }
    set sinks [lmap iterm $loads { clock_sink $iterm }]

    # a small group joins the nearest large one within the merge distance
    set taps {}
    set small {}
    foreach group [split_sinks $sinks] {
        if {[sink_weight $group] >= $min_tap_sinks} {
            lappend taps [list [centroid $group] $group]
        } else {
            lappend small $group
        }
    }
    foreach group $small {
        set here [centroid $group]
        set best ""
        for {set t 0} {$t < [llength $taps]} {incr t} {
            set there [lindex $taps $t 0]
            set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            if {$distance < $tap_merge_distance * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $t]
            }
        }
        if {$best eq ""} {
            lappend taps [list $here $group]
        } else {
            set t [lindex $best 1]
            lset taps $t 1 [concat [lindex $taps $t 1] $group]
        }
    }
    set taps [lmap tap $taps { list [clear_point [lindex $tap 0]] [lindex $tap 1] }]

    # the first inverter stands beside the gate, so the gate drives no long wire
    set gate_point [iterm_point [$gate findITerm GCLK]]
    set first_cells [llength $tree_cells]
    set first_taps [llength $tap_nets]
    set root_net [tree_cell $gate_point $gate_net]
    tree_node $root_net $gate_point 1 $taps 1
    puts "cts: [$gate getName] reaches [llength $loads] sinks over [expr {[llength $tap_nets] - $first_taps}] taps and [expr {[llength $tree_cells] - $first_cells}] inverters"
}

# wide wires
# the stretches between tree cells run long on met3 and met4, so they get double width and spacing
create_ndr -name clock_double -width {met3:met4 *2} -spacing {met3:met4 *2}
set wide_nets 0
foreach inst $tree_cells {
    set net [[$inst getFirstOutput] getNet]
    set from [iterm_point [$inst findITerm Y]]
    set reach 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [iterm_point $iterm] x y
        set reach [expr {max($reach, abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]))}]
    }
    if {$reach > [dbu 100.0]} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr wide_nets
    }
}
puts "cts: core_clk has [llength $tap_nets] taps, [llength $tree_cells] tree inverters and $wide_nets nets on the double rule"
