# legalization, routing and extraction of an ECO round, as in the release flow's ECO stage, with the
# nets whose pins an edit changed routed again too
# placement before a repair
proc placement_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $placed
}

# legalization, routing and fill after a repair
# cells that the repair left alone are locked, so only new and resized cells move, and the wires of
# every net at a new, moved or resized cell are routed again
proc legalize_and_route {placed {edited_nets {}} {diodes_ahead 1}} {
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
    foreach name $edited_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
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
    global_route -end_incremental
    # diodes alone: a repeater that this repair put in on R12d drove a 0.64 pF wire and took 2.55 ns;
    # a closing pass leaves them to the check on the detailed wires below, since ahead of routing
    # the repair put in 163 diodes where the pass had changed about 20 nets (R13b)
    if {$diodes_ahead} { repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only }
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
    # detailed wires and routed once more
    for {set pass 0} {$antennas > 0 && $pass < 2} {incr pass} {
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
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
        foreach object $opened { $object setDoNotTouch 1 }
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


# legal places for cells that the snapshot does not hold, every other cell locked
proc legalize_new {placed} {
    global padded_masters
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $placed $name] 2]
        }
    }
}
