source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set flow_dir [file dirname [info script]]

# placement before a repair
proc placement_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $placed
}

# Routed again only at the nets that a repair touched, a net can find no track in the channel
# between two macro columns and detour around a column: 4.9 mm of wire for a bounding box of
# 7 by 430 um, and 3.86 ns of slew that no later repair mended, since repair sizes by the
# net's pins (R14g). A net with a slew or capacitance miss whose wire is over three times its
# half perimeter and 300 um longer loses its wire together with every net whose pins lie within
# 40 um of its own, and the incremental global route then finds room for them all: the 4.9 mm
# net took 479 um. Routing every detour again so in each pass churned thousands of nets and did not
# converge (R14h), and so did routing them again at each pass that gained nothing, so it is done
# once, in the first pass that starts with no fewer misses than the one before, and only for the
# detours that miss; the passes after it repair the nets that it moved.
proc missing_nets {} {
    global reports_dir
    set block [ord::get_db_block]
    set report $reports_dir/eco_misses.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set nets [dict create]
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: $inst_name of the misses report is no instance" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    close $handle
    return [dict values $nets]
}
proc reroute_detours {} {
    set block [ord::get_db_block]
    set margin 40000
    set regions {}
    foreach net [missing_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$net getTermBBox]
        if {[$wire getLength] > 3 * ([$box dx] + [$box dy]) + 300000} {
            lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set cleared {}
    if {[llength $regions]} {
        foreach net [$block getNets] {
            # the clock tree keeps its wires: in R14i a tree net took 91 um more in this round and put
            # 0.085 ns on 200 flops, past the insertion limit
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set box [$net getTermBBox]
            foreach region $regions {
                lassign $region x0 y0 x1 y1
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                odb::dbWire_destroy $wire
                lappend cleared [$net getName]
                break
            }
        }
    }
    puts "eco: [llength $regions] detoured nets with misses, [llength $cleared] nets around them to route again"
    return $cleared
}

# legalization, routing and fill after a repair
# cells that the repair left alone are locked, so only new and resized cells move, and the wires of
# every net at a new, moved or resized cell are routed again
proc legalize_and_route {placed} {
    global padded_masters reports_dir min_routing_layer max_routing_layer fill_masters tap_master results_dir
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            lappend changed $inst
        } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $placed $name] 2]
        }
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation] && $inst ni $changed} {
            lappend changed $inst
        }
    }

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # diodes left behind by a repair
    # A repair that buffers a net leaves the diodes of its old wire on the part that the driver keeps,
    # and they pull the new wire after them: in R14n two diodes 1,000 um beyond the other pins of
    # their net gave it 3.26 mm of wire and 3.03 ns of slew after seven passes. A net routed again
    # here loses every diode that lies more than 25 um outside the box of its other pins, and the
    # antenna repair below puts in what the new wire needs.
    set diodes_removed 0
    dict for {name net} $touched {
        if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
        set xs {}
        set ys {}
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                lappend diodes $iterm
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $diodes] || ![llength $xs]} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        foreach diode $diodes {
            lassign [$diode getAvgXY] found x y
            set outside [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end]) + max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
            set inst [$diode getInst]
            if {$outside <= [dbu 25] || $inst in $changed} continue
            $diode disconnect
            odb::dbInst_destroy $inst
            incr diodes_removed
        }
    }
    puts "eco: $diodes_removed diodes more than 25 um outside the pins of their nets removed"
    global_route -end_incremental
    # diodes alone: a repeater that this repair put in on R12d drove a 0.64 pF wire and took 2.55 ns;
    # the tree's wires stay as they are, since without -spare_given the router may move them
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only -spare_given
    set blockages [block_hidden_contacts]
    detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set contact_conflicts [free_hidden_contacts $blockages]

    filler_placement $fill_masters
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]

    # a net routed again here can end over an antenna ratio that its global route did not show
    # (a tap delay cell's input on a long met3 clock line in R12c), so it is repaired on its
    # detailed wires and routed once more. The repair keeps a margin under the ratios, because
    # sign-off read R14i's net51637 at 400.00 against 400 where this check passed it.
    for {set pass 0} {$pass < 2} {incr pass} {
        remove_fillers

        # clock nets and their cells are dont_touch, which keeps the repair off them, so the
        # nets in the report are opened for it alone
        set handle [open $reports_dir/eco_antennas.rpt]
        set opened {}
        foreach line [split [read $handle] \n] {
            if {![regexp {^Net: (\S+)} $line -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || ![$net isDoNotTouch]} continue
            lappend opened $net
            foreach iterm [$net getITerms] { if {[[$iterm getInst] isDoNotTouch]} { lappend opened [$iterm getInst] } }
        }
        close $handle
        foreach object $opened { $object setDoNotTouch 0 }
        set cells_before [llength [$block getInsts]]
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -diode_only -spare_given
        foreach object $opened { $object setDoNotTouch 1 }
        set diodes [expr {[llength [$block getInsts]] - $cells_before}]
        puts "eco: $diodes diodes on detailed wires within 10% of an antenna ratio"
        if {$diodes == 0 && $antennas == 0} {
            filler_placement $fill_masters
            global_connect
            break
        }
        set blockages [block_hidden_contacts]
        detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -verbose 1
        set violations [drt::detailed_route_num_drvs]
        incr contact_conflicts [free_hidden_contacts $blockages]
        filler_placement $fill_masters
        global_connect
        check_placement -verbose
        set antennas [check_antennas -report_file $reports_dir/eco_antennas.rpt]
    }
    save_stage 9_eco
    write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/9_eco_netlist.v
    return [dict create changed [lmap inst $changed { $inst getName }] touched [dict keys $touched] \
        violations $violations antennas $antennas contact_conflicts $contact_conflicts]
}

# extraction as at sign-off
# openroad extracts the saved DEF, one corner a session and both side by side, because the router's own
# extraction put the slew on a 1.1 mm net 0.05 ns under sign-off's
# each scene then reads the files by its own name, since a file read again under the name that
# define_scene took never reaches that scene
proc extract_stage {stage} {
    global results_dir flow_dir
    set threads [expr {max(1, $::env(THREADS) / 2)}]
    set ::env(EXTRACT_STAGE) $stage
    set runs {}
    foreach corner {slow fast} {
        set ::env(EXTRACT_CORNER) $corner
        set command [list openroad -exit -no_init -no_splash -threads $threads [file join $flow_dir extract.tcl]]
        lappend runs [open "|$command 2>@1" r]
    }
    foreach run $runs {
        puts -nonewline [read $run]
        close $run
    }
    foreach scene [sta::scenes] {
        set name [get_name $scene]
        set corner [expr {[string match *fast $name] ? "fast" : "slow"}]
        read_spef -corner $name $results_dir/${stage}_$corner.spef
    }
}

set ::clock_tree_built 1
load_stage 8_final
set block [ord::get_db_block]

# parasitics of the finished layout
# every mode is timed from here on, since the round only touches what misses
read_modes $results_dir/8_final_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $results_dir/8_final_$corner.spef }
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set setup_margin 0.0
set hold_margin 0.02
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_slew [sta::max_slew_violation_count]
set before_capacitance [sta::max_capacitance_violation_count]
puts "eco: before setup [format %.3f $before_setup] ns, hold [format %.3f $before_hold] ns, $before_slew slew and $before_capacitance capacitance misses"

# repair
remove_fillers
set placed [placement_snapshot]
global_route -start_incremental

# scan enable fanout
# scan_en is constant in every mode, so its tree shows no slew and repair passes it by, while timing
# repair had hung 70 inverters on one of its nets (1.74 ns at sign-off); a net of the tree with more
# loads than the placement's fanout limit is split by location under new buffers
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set split_buffers 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} { lappend nets [[$inst getFirstOutput] getNet] }
    }
    if {[llength $loads] <= $max_fanout} continue
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
        set groups [lassign $groups group]
        if {[llength $group] <= $max_fanout} { lappend done $group; continue }
        set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    foreach group $done {
        set name "scan_enable_split_$split_buffers"
        set buffer [odb::dbInst_create $block $split_master $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set group_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $group_net
        # the leaf gates stay dont_touch for the tree, but their test enable pins move too
        foreach iterm $group {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $group_net
            $inst setDoNotTouch $kept
        }
        incr split_buffers
    }
}
puts "eco: $split_buffers buffers split the scan enable nets over $max_fanout loads"

# core_clk tree on extracted wires
# flow/clock_balance.tcl times the finished layout without the analysis derates and lists the taps
# that give back their last delay cell and the leaf gates that get one; the nets at those cells are
# routed again with the repairs below
set ::env(BALANCE_STAGE) 8_final
set ::env(BALANCE_EDITS) $reports_dir/clock_balance.txt
# the balance reads the database that this session's tool wrote, so it runs in the same tool
set command [list [info nameofexecutable] -exit -no_init -no_splash -threads $::env(THREADS) [file join $flow_dir clock_balance.tcl]]
set run [open "|$command 2>@1" r]
puts -nonewline [read $run]
close $run
set balance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set handle [open $::env(BALANCE_EDITS)]
set balance_edits [split [string trim [read $handle]] \n]
close $handle
set gate_delays 0
set tap_trims 0
foreach edit $balance_edits {
    lassign [split $edit \t] kind name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: $name of the clock balance is no instance" }
    if {$kind eq "trim"} {
        set out_net [[$inst getFirstOutput] getNet]
        set in_net [[$inst findITerm A] getNet]
        set tap [lindex [lmap iterm [$out_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
        foreach object [list $tap $in_net $inst $out_net] { $object setDoNotTouch 0 }
        [$tap findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        [$tap findITerm A] connect $in_net
        set wire [$in_net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $tap setDoNotTouch 1
        $in_net setDoNotTouch 1
        incr tap_trims
    } elseif {$kind eq "delay"} {
        set pin [$inst findITerm CLK]
        set net [$pin getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        set cell [odb::dbInst_create $block $balance_master "gate_balance_$gate_delays"]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        $pin disconnect
        [$cell findITerm A] connect $net
        set new_net [odb::dbNet_create $block "gate_balance_${gate_delays}_net"]
        $new_net setSigType CLOCK
        [$cell findITerm X] connect $new_net
        $pin connect $new_net
        foreach object [list $inst $net $cell $new_net] { $object setDoNotTouch 1 }
        incr gate_delays
    } else {
        error "eco: clock balance edit '$edit' is neither trim nor delay"
    }
}
puts "eco: clock balance took back $tap_trims tap delay cells and put $gate_delays at leaf gates"
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options

# legalization, routing and extraction
set round [legalize_and_route $placed]
set changed_cells [dict create]
set rerouted_nets [dict create]
foreach name [dict get $round changed] { dict set changed_cells $name 1 }
foreach name [dict get $round touched] { dict set rerouted_nets $name 1 }
extract_stage 9_eco

# closing repair
# antenna repair and the new wires come after the repair above, so a net can still end over a limit
# on the extracted wires, and a path over the period; they are repaired on those wires, in at most
# seven more passes (two had left release 1.4 with a slew miss at 4.42 ns and -1.79 ns)
set closing_passes 0
set misses_before -1
set detours_routed 0
while {([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0) && $closing_passes < 7} {
    incr closing_passes
    puts "eco: closing pass $closing_passes, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses on extracted wires"
    remove_fillers
    set placed [placement_snapshot]
    global_route -start_incremental
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {!$detours_routed && $misses > 0 && $misses >= $misses_before && $misses_before >= 0} {
        foreach name [reroute_detours] { dict set rerouted_nets $name 1 }
        set detours_routed 1
    }
    set misses_before $misses
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    set round [legalize_and_route $placed]
    foreach name [dict get $round changed] { dict set changed_cells $name 1 }
    foreach name [dict get $round touched] { dict set rerouted_nets $name 1 }
    extract_stage 9_eco
}
report_stage 9_eco

set report [open $reports_dir/eco.txt w]
puts $report "figure\tbefore\tafter"
puts $report "changed_cells\t0\t[dict size $changed_cells]"
puts $report "rerouted_nets\t0\t[dict size $rerouted_nets]"
puts $report "closing_passes\t-\t$closing_passes"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t$before_slew\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t$before_capacitance\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t[dict get $round violations]"
puts $report "antenna_violations\t-\t[dict get $round antennas]"
puts $report "hidden_contact_conflicts\t-\t[dict get $round contact_conflicts]"
close $report
if {[dict get $round violations] > 0 || [dict get $round antennas] > 0} {
    error "eco: [dict get $round violations] router and [dict get $round antennas] antenna violations remain"
}
