source [file join [file dirname [info script]] setup.tcl]

load_stage 5_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock domain of each scan cell
# before the tree every branch net hangs straight on its gate or on the register clock mux
set domain_roots {
    u_occ_out.u_gate* out_clk
    u_occ_core.u_gate* core_clk
    u_reg_clk_mux.* reg_clk
}
# the smaller domains lead and core_clk follows, see the chain plan
set lead_domains {out_clk reg_clk}
set main_domain core_clk
set domain_order [list {*}$lead_domains $main_domain]

proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdlclkp_} $master] && ![string match u_occ_* [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} { return "" }
            continue
        }
        if {![regexp {__(clk)?(buf|inv)_} $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set cells_of [dict create]
foreach domain $domain_order { dict set cells_of $domain {} }
set root_domain [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {![dict exists $root_domain $root]} {
        set found ""
        foreach {pattern domain} $domain_roots {
            if {[string match $pattern $root]} { set found $domain; break }
        }
        dict set root_domain $root $found
    }
    set domain [dict get $root_domain $root]
    if {$domain eq ""} { error "scan stitch: [$inst getName] has no clock from a branch gate or the register mux (root '$root')" }
    dict lappend cells_of $domain $inst
}

# units
# a synchronizer's first flop is always followed by its second, so no chain ends on it and
# the first flop feeds only its own partner
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set units_of [dict create]
set sync_pairs 0
foreach domain $domain_order {
    set partner [dict create]
    foreach inst [dict get $cells_of $domain] {
        set name [$inst getName]
        if {[string first sync_meta $name] >= 0} {
            set second [$block findInst [string map {sync_meta sync_q} $name]]
            if {$second eq "NULL"} { error "scan stitch: no second stage for $name" }
            dict set partner $name $second
            dict set partner [$second getName] ""
        }
    }
    set units {}
    foreach inst [dict get $cells_of $domain] {
        set name [$inst getName]
        if {[dict exists $partner $name]} {
            set second [dict get $partner $name]
            if {$second eq ""} continue
            lappend units [list {*}[center $inst] 1 $inst $second]
            incr sync_pairs
        } else {
            lappend units [list {*}[center $inst] 0 $inst]
        }
    }
    dict set units_of $domain $units
}

proc unit_size {units} {
    set size 0
    foreach unit $units { incr size [expr {[llength $unit] - 3}] }
    return $size
}

# chain plan
# chains take equal shares of the scan cells, and each smaller domain opens a chain of its own
# that goes on in core_clk behind a lock-up latch, so every chain ends on a core_clk flop, the
# clock that the scan outputs are timed on outside shift, and every join is a crossing into
# core_clk that the constraints already bound
set chain_ports {}
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
set total 0
foreach domain $domain_order { incr total [unit_size [dict get $units_of $domain]] }
if {$chain_count < [llength $lead_domains]} { error "scan stitch: $chain_count chains for [llength $lead_domains] leading domains" }
set plan {}
set main_left [unit_size [dict get $units_of $main_domain]]
for {set c 0} {$c < $chain_count} {incr c} {
    set need [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
    set segments {}
    if {$c < [llength $lead_domains]} {
        set domain [lindex $lead_domains $c]
        set size [unit_size [dict get $units_of $domain]]
        if {$size >= $need} { error "scan stitch: $domain has $size scan cells, more than a chain of $need" }
        if {$size > 0} { lappend segments [list $domain $size] }
        incr need -$size
    }
    set take [expr {$c == $chain_count - 1 ? $main_left : min($need, $main_left)}]
    if {$take > 0} { lappend segments [list $main_domain $take] }
    incr main_left -$take
    lappend plan $segments
}

# cell selection
proc nearest {units size point} {
    lassign $point px py
    set ranked [lsort -real -index 0 [lmap unit $units {
        list [expr {abs([lindex $unit 0] - $px) + abs([lindex $unit 1] - $py)}] $unit
    }]]
    set taken {}
    set rest {}
    set count 0
    foreach entry $ranked {
        set unit [lindex $entry 1]
        if {$count < $size} {
            lappend taken $unit
            incr count [expr {[llength $unit] - 3}]
        } else {
            lappend rest $unit
        }
    }
    return [list $taken $rest]
}

proc centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 0]}]
        set y [expr {$y + [lindex $unit 1]}]
    }
    set n [expr {max(1, [llength $units])}]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# cell order
# a segment goes north along the west half of its cells and comes back south along the east
# half, in stripes sized to the cell density, so its ends stay near the south test pins
proc serpentine {units} {
    if {[llength $units] < 2} { return $units }
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set stripes [expr {max(1, round(sqrt([llength $units] * $height / (3.0 * $width))))}]
    set pitch [expr {$height / $stripes}]
    set keyed {}
    foreach unit $units {
        set stripe [expr {min($stripes - 1, int(([lindex $unit 1] - $y0) / $pitch))}]
        set x [lindex $unit 0]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $unit]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }]
}

proc segment_order {units} {
    set sorted [lsort -real -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    set order [concat [serpentine [lrange $sorted 0 $half-1]] [lreverse [serpentine [lrange $sorted $half end]]]]
    set pairs [lsearch -all -inline -index 2 $order 1]
    set singles [lsearch -all -inline -index 2 $order 0]
    return [concat $pairs $singles]
}

# pieces per domain
# the part of a domain that follows a lock-up latch is taken next to it, the part that leads
# into the next domain next to that domain, and full chains are strips of equal count along x
set segment_units [dict create]
set chain_end [dict create]
for {set d 0} {$d < [llength $domain_order]} {incr d} {
    set domain [lindex $domain_order $d]
    set units [dict get $units_of $domain]
    set pieces {}
    for {set c 0} {$c < $chain_count} {incr c} {
        set segments [lindex $plan $c]
        for {set s 0} {$s < [llength $segments]} {incr s} {
            lassign [lindex $segments $s] name size
            if {$name eq $domain} { lappend pieces [list $c $s $size [llength $segments]] }
        }
    }
    if {[llength $pieces] == 0} continue
    set full {}
    foreach piece $pieces {
        lassign $piece c s size count
        if {[llength $pieces] == 1} {
            dict set segment_units $c,$s $units
            set units {}
        } elseif {$s > 0} {
            lassign [nearest $units $size [dict get $chain_end $c]] taken units
            dict set segment_units $c,$s $taken
        } elseif {$count > 1} {
            set next [dict get $units_of [lindex $plan $c [expr {$s + 1}] 0]]
            lassign [nearest $units $size [centroid $next]] taken units
            dict set segment_units $c,$s $taken
        } else {
            lappend full $piece
        }
    }
    set units [lsort -real -index 0 $units]
    foreach piece $full {
        lassign $piece c s size count
        set taken {}
        set taken_size 0
        while {$taken_size < $size && [llength $units] > 0} {
            set unit [lindex $units 0]
            set units [lrange $units 1 end]
            lappend taken $unit
            incr taken_size [expr {[llength $unit] - 3}]
        }
        dict set segment_units $c,$s $taken
    }
    if {[llength $units] > 0} {
        lassign [lindex $full end] c s
        dict set segment_units $c,$s [concat [dict get $segment_units $c,$s] $units]
    }
    foreach piece $pieces {
        lassign $piece c s size count
        set ordered [segment_order [dict get $segment_units $c,$s]]
        dict set segment_units $c,$s $ordered
        if {$s < $count - 1} { dict set chain_end $c [lrange [lindex $ordered end] 0 1] }
    }
}

# chains to ports
# ports along the south edge go to chains in the order of their mean x
set chain_x {}
for {set c 0} {$c < $chain_count} {incr c} {
    set units {}
    for {set s 0} {$s < [llength [lindex $plan $c]]} {incr s} { lappend units {*}[dict get $segment_units $c,$s] }
    lappend chain_x [list $c [lindex [centroid $units] 0]]
}
set port_x {}
foreach index $chain_ports {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend port_x [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set port_of [dict create]
foreach entry [lsort -real -index 1 $chain_x] port [lsort -real -index 1 $port_x] {
    dict set port_of [lindex $entry 0] [lindex $port 0]
}

# stitching
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]

proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst point} {
    lassign $point x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set chain_file [open $results_dir/scan_chains.txt w]
puts $chain_file "chain\tposition\tinstance\tclock"
set lockups {}
foreach c [lsort -integer [dict keys $port_of]] {
    set index [dict get $port_of $c]

    # chain input
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_port getNet]
    set in_box [$in_port getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    place_near $buffer [list [expr {([$in_box xMin] + [$in_box xMax]) / 2}] [expr {[$in_box yMax] + 4 * $dbu}]]
    [$buffer findITerm A] connect $in_net
    set previous_net [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm X] connect $previous_net
    # later repair would take the port's buffer out again
    $buffer setDoNotTouch 1

    set position 0
    set segments [lindex $plan $c]
    for {set s 0} {$s < [llength $segments]} {incr s} {
        set domain [lindex $segments $s 0]
        set last ""
        foreach unit [dict get $segment_units $c,$s] {
            foreach inst [lrange $unit 3 end] {
                set scan_in_pin [$inst findITerm SCD]
                $scan_in_pin disconnect
                $scan_in_pin connect $previous_net
                set previous_net [q_net $inst]
                puts $chain_file "$index\t$position\t[$inst getName]\t$domain"
                incr position
                set last $inst
            }
        }

        # a lock-up latch on the launching clock holds the last bit half a cycle for the next domain
        if {$s < [llength $segments] - 1} {
            set name "scan_lockup_$index"
            if {$s > 0} { append name "_$s" }
            set latch [odb::dbInst_create $block $lockup_master $name]
            place_near $latch [center $last]
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            puts $chain_file "$index\t-\t$name\tlockup $domain"
            lappend lockups $name
        }
    }

    # chain output
    # the port keeps the buffer that it has and loses the tie cell behind it
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        set out_buffer [$driver getInst]
    } else {
        if {$driver ne ""} { $driver disconnect }
        set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        set out_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
        place_near $out_buffer [list [$out_box xMin] [expr {[$out_box yMax] + 4 * $dbu}]]
        [$out_buffer findITerm X] connect $out_net
    }
    set old_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] { $iterm isOutputSignal }] 1]
        if {[llength $loads] == 0} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                $iterm disconnect
                if {[string match *__conb_* [[$inst getMaster] getName]] && [[$inst findITerm HI] getNet] eq "NULL" && [[$inst findITerm LO] getNet] eq "NULL"} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts $chain_file "$index\tout\tscan_out\[$index\]\t$position"
}
close $chain_file
global_connect

# repair and legalization
# the new cells sit on top of placed ones, and long hops between strips need buffers
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# report
set report [open $reports_dir/scan_stitch.txt w]
puts $report "chains\t$chain_count"
puts $report "scan_cells\t$total"
puts $report "synchronizer_pairs\t$sync_pairs"
puts $report "lockup_latches\t[llength $lockups]\t[join $lockups ,]"
foreach domain $domain_order { puts $report "cells_$domain\t[unit_size [dict get $units_of $domain]]" }

# scan enable tree
set tree_cells 0
set widest 0
set enable_pins 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            incr tree_cells
            lappend nets [[$inst getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_pins
        }
    }
}
puts $report "scan_enable_tree_cells\t$tree_cells"
puts $report "scan_enable_largest_net_pins\t$widest"
puts $report "scan_enable_flop_pins\t$enable_pins"
# flops behind leaf gates, which shift only while the leaf test enable holds their gates open
set gated_of [dict create]
set chain_file [open $results_dir/scan_chains.txt]
set chain_lines [split [string trim [read $chain_file]] \n]
close $chain_file
foreach line $chain_lines {
    lassign [split $line \t] chain position name
    if {![string is integer -strict $position]} continue
    set clock_net [[[$block findInst $name] findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[string match *__sdlclkp_* [[$gate getMaster] getName]] && ![string match u_occ_* [$gate getName]]} { dict incr gated_of $chain }
}
puts $report "gated_cells\t[tcl::mathop::+ 0 {*}[dict values $gated_of]]"
puts $report "chains_with_gated_cells\t[dict size $gated_of]\t[join [lmap chain [lsort -integer [dict keys $gated_of]] { string cat $chain : [dict get $gated_of $chain] }] ,]"
puts $report "chain\tport\tlength\tsegments\tscan_wire_um"
foreach c [lsort -integer [dict keys $port_of]] {
    set length 0
    set wire 0.0
    set previous ""
    for {set s 0} {$s < [llength [lindex $plan $c]]} {incr s} {
        foreach unit [dict get $segment_units $c,$s] {
            incr length [expr {[llength $unit] - 3}]
            if {$previous ne ""} {
                set wire [expr {$wire + abs([lindex $unit 0] - [lindex $previous 0]) + abs([lindex $unit 1] - [lindex $previous 1])}]
            }
            set previous $unit
        }
    }
    puts $report "$c\t[dict get $port_of $c]\t$length\t[join [lmap segment [lindex $plan $c] { join $segment : }] ,]\t[format %.0f [expr {$wire / $dbu}]]"
}
close $report

save_stage 5_1_stitch
