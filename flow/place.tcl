source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $padded_masters -left 1 -right 1

# global placement
# the regions guide this step alone and go before repair, because new buffers join no region and
# would find rows only outside them
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# driver pockets
# a soft pocket guides global placement only, and legalization, repair and the clock tree then filled
# its first rows, which left the address pin drivers up to 22 um from their pins. Each pocket beside a
# macro edge is held by hard blockages from here until the driver stage, cut round the tap cells
# that already stand in its rows.
proc cut_box {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$cx0 > $x0} { lappend pieces [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend pieces [list $cx1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} { lappend pieces [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend pieces [list $mx0 $cy1 $mx1 $y1] }
    }
    return $pieces
}

set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pockets 0
set pieces 0
foreach blockage [$block getBlockages] {
    set pocket [$blockage getBBox]
    foreach macro [find_insts *u_macro] {
        set box [$macro getBBox]
        set beside_x [expr {[$pocket xMax] == [$box xMin] || [$pocket xMin] == [$box xMax]}]
        set beside_y [expr {[$pocket yMax] == [$box yMin] || [$pocket yMin] == [$box yMax]}]
        set along_y [expr {[$pocket yMin] >= [$box yMin] && [$pocket yMax] <= [$box yMax]}]
        set along_x [expr {[$pocket xMin] >= [$box xMin] && [$pocket xMax] <= [$box xMax]}]
        if {!(($beside_x && $along_y) || ($beside_y && $along_x))} continue
        set boxes [list [list [$pocket xMin] [$pocket yMin] [$pocket xMax] [$pocket yMax]]]
        dict for {row_y row_taps} $taps {
            if {$row_y >= [$pocket yMax] || [lindex $row_taps 0 3] <= [$pocket yMin]} continue
            foreach tap $row_taps {
                if {[lindex $tap 0] < [$pocket xMax] && [lindex $tap 2] > [$pocket xMin]} { set boxes [cut_box $boxes $tap] }
            }
        }
        foreach piece $boxes {
            odb::dbBlockage_create $block {*}$piece
            incr pieces
        }
        odb::dbBlockage_destroy $blockage
        incr pockets
        break
    }
}
puts "place: $pockets driver pockets held by $pieces hard blockages"

# read capture flops
# a macro drives at most 28 fF, so the flop behind each dout1 pin goes to the row just outside that pin
set moved 0
foreach macro [find_insts *u_macro] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} continue
        set flop [[lindex $loads 0] getInst]
        if {![[$flop getMaster] isSequential]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        set y [expr {[$box yMax] + [dbu [expr {$macro_halo + 1.0}]]}]
        $flop setLocation $x $y
        incr moved
    }
}
puts "place: $moved read capture flops moved next to their dout1 pins"

# core reset release stages
# the placer puts every stage beside the synchronizer that feeds them all, at the die centre, and the
# group's reset then runs up to 2 mm through chains of slew buffers; each stage and its test bypass
# mux go to the centre of the flops that they release
set moved 0
foreach stage [find_insts u_*_release.stage_q*] {
    set mux ""
    foreach load [[[$stage findITerm Q] getNet] getITerms] {
        if {[$load isInputSignal] && [string match *mux2* [[[$load getInst] getMaster] getName]]} { set mux [$load getInst] }
    }
    if {$mux eq ""} { error "place: no bypass mux behind [$stage getName]" }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$mux getFirstOutput] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $stage setLocation $x $y
    $mux setLocation $x $y
    incr moved
}
if {$moved != 15} { error "place: $moved core reset release stages found, 15 expected" }
puts "place: $moved core reset release stages moved to the centres of their groups"

# release repeaters
# each repair round buffered the synchronizer's net to the stages again over the last round's buffers,
# until a 2.4 mm route took 45 buffers and 8.5 ns, so every stage gets its own fixed repeaters along
# an L from the synchronizer, one a repeater_step
set repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_12]
set repeater_step [dbu 350.0]
set repeaters {}
foreach stage [find_insts u_*_release.stage_q*] {
    set pin [$stage findITerm RESET_B]
    set source_net [$pin getNet]
    set driver ""
    foreach iterm [$source_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "place: no driver on the release net of [$stage getName]" }
    lassign [$driver getLocation] x0 y0
    lassign [$stage getLocation] x1 y1
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
    $pin disconnect
    set net $source_net
    for {set index 0} {$index < $count} {incr index} {
        # the first repeater stands at the synchronizer, and the rest follow the vertical leg, then the horizontal one
        set distance [expr {double($index) * $length / $count}]
        set leg [expr {abs($y1 - $y0)}]
        if {$distance <= $leg} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $distance}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $leg)}]
            set y $y1
        }
        set name "[string map {. _} [lindex [split [$stage getName] .] 0]]_repeater_$index"
        set repeater [odb::dbInst_create $block $repeater_master $name]
        $repeater setLocation [expr {round($x)}] [expr {round($y)}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        [$repeater findITerm X] connect $net
        lappend repeaters $repeater
    }
    $pin connect $net
}
set_dont_touch [get_cells [lmap repeater $repeaters { $repeater getName }]]
set_dont_touch [get_nets [lmap repeater $repeaters { [[$repeater findITerm X] getNet] getName }]]
puts "place: [llength $repeaters] release repeaters"
estimate_parasitics -placement

# electrical repair
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI
buffer_ports -inputs -outputs
# scan_en is held low in this mode, and repair leaves the net of a port under case analysis unbuffered,
# so the hold is lifted while the electrical repair builds its tree
unset_case_analysis [get_ports $scan_enable_port]
set_max_fanout $max_fanout [current_design]
# buffers of every net are planned anew, because repair by slew alone chained the synchronized resets
# through 30 buffers and missed recovery by 1 ns
repair_design -pre_placement
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
improve_placement
estimate_parasitics -placement

# setup repair at the slow corner
# the second round wins back what the slew buffers of the electrical cleanup cost
repair_timing -setup
repair_design -pre_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
set report [open $reports_dir/place_slack.txt w]
puts $report "clock\tperiod_ns\tworst_setup_slack_ns\tshare_of_period"
foreach clock {core_clk out_clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set share [expr {$slack eq "none" ? "-" : [format %.3f [expr {$slack / $period}]]}]
    puts $report "$clock\t$period\t[expr {$slack eq "none" ? $slack : [format %.3f $slack]}]\t$share"
}
puts $report "tns_ns\t[format %.2f [total_negative_slack -max]]"
close $report

set worst {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -sort_by_slack] {
    # a path to a port under set_max_delay alone has no endpoint clock
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_property $clock full_name]}]
    lappend worst [list [get_property $path slack] $clock \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set report [open $reports_dir/place_paths.txt w]
puts $report "slack_ns\tclock\tstartpoint\tendpoint"
foreach row [lrange [lsort -real -index 0 $worst] 0 19] {
    lassign $row slack clock start end
    puts $report "[format %.3f $slack]\t$clock\t$start\t$end"
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports_dir/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
report_design_area > $reports_dir/place_area.rpt

save_stage 5_place
