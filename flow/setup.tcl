source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
set macro_dir $::env(MACRO_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(THREADS)

# run-time macro views
# the Liberty copy lacks the 0.04 ns pin limit that stops repair, and the LEF copy has antenna gate areas
set sram_lib_layout $macro_dir/$sram_master.lib
set sram_lef_layout $macro_dir/$sram_master.lef

proc read_libraries {} {
    global tech_lef cell_lef sram_lef_layout slow_lib fast_lib sram_lib_layout
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef_layout
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner slow $sram_lib_layout
    read_liberty -corner fast $fast_lib
    read_liberty -corner fast $sram_lib_layout
}

proc read_constraints {} {
    global sdc_file platform_dir dont_use
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# test modes
# once the tree is built the shift and capture constraints are timed beside func, each mode at both corners;
# capture is read ahead of shift, because a port budget counts from the mean arrival over every scene that
# has its clock, and in shift scan_clk reaches every register
proc read_modes {{parasitics ""}} {
    global sdc_file slow_lib fast_lib sram_lib_layout
    set_mode func
    read_sdc -mode func $sdc_file
    set_propagated_clock [all_clocks]
    if {$parasitics ne ""} {
        foreach corner {slow fast} { read_spef -name ${corner}_rc [format $parasitics $corner] }
    }
    foreach {mode file} [list capture $::env(CAPTURE_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
        set_mode $mode
        foreach {corner lib} [list slow $slow_lib fast $fast_lib] {
            set spef [expr {$parasitics eq "" ? {} : [list -spef ${corner}_rc]}]
            define_scene ${mode}_$corner -mode $mode -liberty [list $lib $sram_lib_layout] {*}$spef
        }
        read_sdc -mode $mode $file
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

proc set_layers {} {
    global min_routing_layer max_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

proc load_stage {stage} {
    global results_dir
    read_libraries
    read_db $results_dir/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
    write_verilog $results_dir/$stage.v
    write_sdc $results_dir/$stage.sdc
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

proc find_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# leaf clock gates: the integrated gates below the branch gates, outside the clock controllers
proc leaf_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# a copy of a leaf gate on the same clock, enable and test enable, which takes over the given flop
# clock pins on an output net of its own; name ends in .u_cell, and the net's in .gclk
proc copy_leaf_gate {gate name iterms} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} { error "leaf gate [$gate getName] has no net on $pin" }
        [$copy findITerm $pin] connect $net
    }
    set group [$gate getGroup]
    if {$group ne "NULL"} { $group addInst $copy }
    set net [odb::dbNet_create $block [regsub {\.u_cell$} $name {.gclk}]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $copy
}

# scan twin of a flip-flop: dfxtp_2 becomes sdfxtp_2, dfrtp_1 sdfrtp_1, edfxtp_1 sedfxtp_1
proc scan_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix name]} { return "" }
    set twin [[ord::get_db] findMaster ${prefix}s$name]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# contacts that the cell abstracts leave out
# a set flop's SET_B joins a li1 shape of its own to the met1 bar by a contact that the LEF
# port does not show, and a router contact beside it breaks the kit's contact length and
# spacing rules (ct.1_b on layout R10); while the router works, each such contact stands as a
# blockage on the contact layer
proc hidden_contacts {} {
    set block [ord::get_db_block]
    set contacts {}
    set shapes [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $shapes $name]} {
            set found {}
            foreach mterm [$master getMTerms] {
                set pads {}
                set islands {}
                set covered 0
                foreach mpin [$mterm getMPins] {
                    set layers [lsort -unique [lmap box [$mpin getGeometry] { [$box getTechLayer] getName }]]
                    foreach box [$mpin getGeometry] {
                        set box_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        if {$layers eq "li1"} { lappend islands $box_rect }
                        if {$layers eq "met1" && [$box xMax] - [$box xMin] <= 300} { lappend pads $box_rect }
                    }
                }
                foreach island $islands {
                    lassign $island ix0 iy0 ix1 iy1
                    set touching [lmap pad $pads {
                        lassign $pad px0 py0 px1 py1
                        expr {$px1 > $ix0 && $px0 < $ix1 && $py1 > $iy0 && $py0 < $iy1 ? $pad : [continue]}
                    }]
                    if {![llength $touching]} continue
                    set x0 [tcl::mathfunc::min {*}[lmap pad $touching { lindex $pad 0 }]]
                    set y0 [tcl::mathfunc::min {*}[lmap pad $touching { lindex $pad 1 }]]
                    set x1 [tcl::mathfunc::max {*}[lmap pad $touching { lindex $pad 2 }]]
                    set y1 [tcl::mathfunc::max {*}[lmap pad $touching { lindex $pad 3 }]]
                    set cx [expr {($x0 + $x1) / 2}]
                    set cy [expr {($y0 + $y1) / 2}]
                    lappend found [list [expr {$cx - 85}] [expr {$cy - 85}] [expr {$cx + 85}] [expr {$cy + 85}]]
                }
            }
            dict set shapes $name [list $found [$master getWidth] [$master getHeight]]
        }
        lassign [dict get $shapes $name] found width height
        if {![llength $found]} continue
        lassign [$inst getLocation] ox oy
        set orient [$inst getOrient]
        foreach rect $found {
            lassign $rect x0 y0 x1 y1
            switch $orient {
                R0 { set placed [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
                MX { set placed [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]] }
                MY { set placed [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]] }
                R180 { set placed [list [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}] [expr {$ox + $width - $x0}] [expr {$oy + $height - $y0}]] }
                default { error "hidden contacts: [$inst getName] has orientation $orient" }
            }
            lappend contacts [list $inst $placed]
        }
    }
    return $contacts
}

proc block_hidden_contacts {} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer mcon]
    set blockages {}
    foreach contact [hidden_contacts] {
        lassign [lindex $contact 1] x0 y0 x1 y1
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    puts "route: [llength $blockages] hidden contacts held as blockages"
    return $blockages
}

# router contacts that overlap a hidden contact or stand closer than the contact spacing
proc free_hidden_contacts {blockages} {
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    set conflicts 0
    set spacing 190
    foreach contact [hidden_contacts] {
        lassign $contact inst rect
        lassign $rect hx0 hy0 hx1 hy1
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op != $odb::dbWireDecoder_TECH_VIA || ![string match L1M1* [[$decoder getTechVia] getName]]} continue
                lassign [$decoder getPoint] vx vy
                set gap_x [expr {max($hx0 - ($vx + 85), ($vx - 85) - $hx1)}]
                set gap_y [expr {max($hy0 - ($vy + 85), ($vy - 85) - $hy1)}]
                set gap [expr {hypot(max($gap_x, 0), max($gap_y, 0))}]
                if {($gap_x < 0 && $gap_y < 0) || $gap < $spacing} {
                    puts "route: router contact of $name at [expr {$vx / 1000.0}] [expr {$vy / 1000.0}] beside a hidden contact of [$inst getName]"
                    incr conflicts
                }
            }
        }
    }
    return $conflicts
}
