source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# outline
# the cell area counts the scan twins that replace the flops after this stage
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set cell_area 0.0
set macro_area 0.0
set side_area [dict create west 0.0 east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_master $master]
    if {$twin ne ""} { set master $twin }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {side pattern} $side_units {
        if {[string match $pattern [$inst getName]]} { dict set side_area $side [expr {[dict get $side_area $side] + $area}] }
    }
}

foreach library [$db getLibs] {
    set found [$library findSite $site]
    if {$found ne "NULL" && $found ne ""} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]

# the macro array and its channels set the height, and the width follows from the utilization;
# width beyond the least west and east regions goes to each side by its share of the cell area
set array_width [expr {3 * $sram_width + 2 * $column_gap}]
set array_height [expr {5 * $sram_height + 4 * $row_channel}]
set core_height [expr {$north_channel + $array_height + $south_strip_min}]
set core_width [expr {($cell_area + $macro_area) / $core_utilization / $core_height}]
set least_width [expr {$west_width + $array_width + $east_width}]
if {$core_width < $least_width} {
    set core_width $least_width
} elseif {$core_width > $max_aspect * $core_height} {
    set core_width [expr {$max_aspect * $core_height}]
    set core_height [expr {($cell_area + $macro_area) / $core_utilization / $core_width}]
}
set extra_width [expr {$core_width - $least_width}]
set west_share [expr {[dict get $side_area west] / ([dict get $side_area west] + [dict get $side_area east])}]
set west_width [expr {$west_width + $west_share * $extra_width}]
set east_width [expr {$core_width - $west_width - $array_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# macro array
# rows run north to south, and the middle column is mirrored so that each gap faces one port of both neighbours
set array_rows {
    {u_ring0.u_bank0.u_macro u_ring0.u_bank1.u_macro u_ring0.u_bank2.u_macro}
    {u_ring1.u_bank0.u_macro u_ring1.u_bank1.u_macro u_ring1.u_bank2.u_macro}
    {{} u_angle_store.u_store0.u_macro u_angle_store.u_store1.u_macro}
    {u_ring2.u_bank0.u_macro u_ring2.u_bank1.u_macro u_ring2.u_bank2.u_macro}
    {u_ring3.u_bank0.u_macro u_ring3.u_bank1.u_macro u_ring3.u_bank2.u_macro}
}
set column_orient {R0 MY R0}
set array_x0 [expr {$core_x0 + round($west_width / $site_width) * $site_width}]
set array_x1 [expr {$array_x0 + $array_width}]
set row_pitch [expr {round(($sram_height + $row_channel) / $sram_row_grid) * $sram_row_grid}]
set first_top [expr {$core_y1 - $north_channel}]
set first_top [expr {floor(($first_top - $sram_row_offset) / $sram_row_grid) * $sram_row_grid + $sram_row_offset}]
set row_top {}
set row_bottom {}
foreach names $array_rows {
    set r [llength $row_top]
    set top [expr {$first_top - $r * $row_pitch}]
    lappend row_top $top
    lappend row_bottom [expr {$top - $sram_height}]
    foreach name $names orient $column_orient c {0 1 2} {
        if {$name eq ""} continue
        set x [expr {$array_x0 + $c * ($sram_width + $column_gap)}]
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        place_macro -macro_name $name -location [list $x [expr {$top - $sram_height}]] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
    }
}
set macro_count [llength [find_insts *u_macro]]
if {$macro_count != 14} { error "floorplan: found $macro_count SRAM macros, expected 14" }

# bands
# each array row owns half of the channel on either side, so its band meets the next at the channel middle
set column_x [lmap c {0 1 2} { expr {$array_x0 + $c * ($sram_width + $column_gap)} }]
set side_strip [expr {$driver_keepout + 10.0}]
set west_x1 [expr {$array_x0 - $side_strip}]
set east_x0 [expr {$array_x1 + $side_strip}]
set south_y1 [expr {[lindex $row_bottom 4] - $row_channel / 2.0}]
set band_top [list $core_y1]
set band_bottom {}
foreach r {0 1 2 3} {
    set middle [expr {([lindex $row_bottom $r] + [lindex $row_top [expr {$r + 1}]]) / 2.0}]
    lappend band_bottom $middle
    lappend band_top $middle
}
lappend band_bottom $south_y1
set angle_middle [expr {([lindex $row_top 2] + [lindex $row_bottom 2]) / 2.0}]

# placement regions
# a region that holds cells is closed to every other cell, so the array part of the angle row stays free
# for the angle stores and top-level cells
proc make_region {name boxes patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        foreach inst [find_insts $pattern] {
            if {[[$inst getMaster] isBlock]} continue
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: region $name holds $count cells"
    return $count
}

set lane_rows {0 1 3 4}
set lane_bands [list \
    [list [lindex $band_bottom 0] $core_y1] \
    [list $angle_middle [lindex $band_bottom 0]] \
    [list [lindex $band_bottom 3] $angle_middle] \
    [list $south_y1 [lindex $band_top 4]]]
foreach lane {0 1 2 3} row $lane_rows band $lane_bands {
    lassign $band y0 y1
    make_region lane$lane [list [list $core_x0 $y0 $west_x1 $y1]] [list u_ingest$lane.* u_extractor$lane.*]
    set y0 [lindex $band_bottom $row]
    set y1 [lindex $band_top $row]
    make_region ring$lane [list [list $west_x1 $y0 $east_x0 $y1]] [list u_ring$lane.*]
    make_region output$lane [list [list $east_x0 $y0 $core_x1 $y1]] [list u_rotator$lane.* u_out_fifo$lane.*]
}

# the core OCC and its branch gates sit at the east end of the estimator slot, next to the die centre
set occ_x0 [expr {[lindex $column_x 0] + $sram_width - $occ_size}]
set occ_x1 [expr {[lindex $column_x 0] + $sram_width}]
set occ_y0 [expr {$angle_middle - $occ_size / 2.0}]
set occ_y1 [expr {$angle_middle + $occ_size / 2.0}]
make_region clock_core [list [list $occ_x0 $occ_y0 $occ_x1 $occ_y1]] {u_occ_core.* u_core_rst_sync.*}
set y0 [lindex $band_bottom 2]
set y1 [lindex $band_top 2]
make_region estimator [list \
    [list $west_x1 $y0 $occ_x0 $y1] \
    [list $occ_x0 $occ_y1 $occ_x1 $y1] \
    [list $occ_x0 $y0 $occ_x1 $occ_y0]] {u_estimator.*}
make_region stream [list [list $east_x0 $y0 $core_x1 $y1]] {u_packer.* u_occ_out.* u_out_rst_sync.* u_readout.*}
# The sequencer exchanges 299 nets with the register file (settings and status counters) against 213
# with the ingest lanes and 104 with the readout. Left free it settled where the west gap meets the
# channel under the angle row, and the register nets then ran up the 80 um gap, whose global route
# overflowed (R14n), so it shares the south strip with the register file.
make_region registers [list [list $core_x0 $core_y0 $core_x1 $south_y1]] {u_regs.* u_reg_clk_mux.* u_reg_rst_sync.* u_sequencer.*}

# driver pockets
# every address and mask pin needs a strong driver within 30 um, so the placer keeps that room free for the driver step
set pocket_report [open $reports_dir/driver_pockets.txt w]
puts $pocket_report "macro\tedge\tx0\ty0\tx1\ty1\tpins"
foreach inst [find_insts *u_macro] {
    set box [$inst getBBox]
    set mx0 [um [$box xMin]]
    set my0 [um [$box yMin]]
    set mx1 [um [$box xMax]]
    set my1 [um [$box yMax]]
    set edges {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[} $name]} continue
        set pin [$iterm getBBox]
        set px [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set py [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set distances [list left [expr {$px - $mx0}] right [expr {$mx1 - $px}] bottom [expr {$py - $my0}] top [expr {$my1 - $py}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict lappend edges $edge [list $name $px $py]
    }
    dict for {edge pins} $edges {
        # pins more than 50 um apart along the edge get pockets of their own
        set along [expr {$edge in {left right} ? 2 : 1}]
        set clusters {}
        set cluster {}
        foreach pin [lsort -real -index $along $pins] {
            if {[llength $cluster] && [lindex $pin $along] - [lindex $cluster end $along] > 50.0} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $pin
        }
        lappend clusters $cluster
        foreach cluster $clusters {
            set xs [lmap pin $cluster { lindex $pin 1 }]
            set ys [lmap pin $cluster { lindex $pin 2 }]
            set lo_x [expr {[tcl::mathfunc::min {*}$xs] - 10.0}]
            set hi_x [expr {[tcl::mathfunc::max {*}$xs] + 10.0}]
            set lo_y [expr {[tcl::mathfunc::min {*}$ys] - 10.0}]
            set hi_y [expr {[tcl::mathfunc::max {*}$ys] + 10.0}]
            switch $edge {
                left   { set pocket [list [expr {$mx0 - $driver_keepout}] $lo_y $mx0 $hi_y] }
                right  { set pocket [list $mx1 $lo_y [expr {$mx1 + $driver_keepout}] $hi_y] }
                bottom { set pocket [list $lo_x [expr {$my0 - $driver_keepout}] $hi_x $my0] }
                top    { set pocket [list $lo_x $my1 $hi_x [expr {$my1 + $driver_keepout}]] }
            }
            create_blockage -soft -region $pocket
            puts $pocket_report "[$inst getName]\t$edge\t[join [lmap value $pocket { format %.2f $value }] \t]\t[join [lmap pin $cluster { lindex $pin 0 }] ,]"
        }
    }
}
close $pocket_report

# channel crossings
# the placer would fill the crossings of gaps and channels, where routes to four macros meet
foreach c {0 1} {
    set gap_x0 [expr {[lindex $column_x $c] + $sram_width}]
    set gap_x1 [lindex $column_x [expr {$c + 1}]]
    foreach r {0 1 2 3} {
        create_blockage -soft -region [list $gap_x0 [lindex $row_top [expr {$r + 1}]] $gap_x1 [lindex $row_bottom $r]]
    }
}

# pins
# samples and core clock west, stream and out clock east, register port and test pins south
set pin_names {}
foreach port [$block getBTerms] { lappend pin_names [$port getName] }
proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set bits {}
        foreach name $::pin_names { if {[string match $pattern $name]} { lappend bits $name } }
        lappend found {*}[lsort -dictionary $bits]
    }
    return $found
}
proc edge_span {edge lo hi} { return "$edge:[format %.2f $lo]-[format %.2f $hi]" }

foreach lane {0 1 2 3} row $lane_rows {
    set ports [ports_like [list smp${lane}_data* smp${lane}_valid smp${lane}_start smp${lane}_txid*]]
    set_io_pin_constraint -group -order -pin_names $ports \
        -region [edge_span left [lindex $row_bottom $row] [lindex $row_top $row]]
}
set_io_pin_constraint -group -order -pin_names {core_clk core_rst_n} \
    -region [edge_span left [expr {$angle_middle - 20}] [expr {$angle_middle + 20}]]

set stream_y0 [expr {([lindex $row_bottom 3] + [lindex $row_top 3]) / 2.0}]
set stream_y1 [expr {([lindex $row_bottom 1] + [lindex $row_top 1]) / 2.0}]
set_io_pin_constraint -group -order -pin_names [ports_like {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* m_axis_tready}] \
    -region [edge_span right $stream_y0 $stream_y1]
set_io_pin_constraint -group -order -pin_names {out_clk out_rst_n} \
    -region [edge_span right [expr {$angle_middle - 20}] [expr {$angle_middle + 20}]]

set die_middle [expr {$die_width / 2.0}]
set_io_pin_constraint -group -order \
    -pin_names [concat {reg_clk reg_rst_n} [ports_like {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]] \
    -region [edge_span bottom [expr {$die_middle - 400}] [expr {$die_middle + 100}]]
set_io_pin_constraint -group -order -pin_names {scan_clk test_mode scan_en} \
    -region [edge_span bottom [expr {$die_middle + 100}] [expr {$die_middle + 200}]]

# scan chains are stitched by location later, so each pair of chain ports is spread along the south edge
set chain_count [llength [ports_like scan_in*]]
set chain_pitch [expr {$core_width / $chain_count}]
foreach k [lsort -integer [lmap name [ports_like scan_in*] { scan $name {scan_in[%d]} }]] {
    set x [expr {$core_x0 + ($k + 0.5) * $chain_pitch}]
    set x [expr {round($x / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name "scan_in\[$k\]" -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$k\]" -layer $pin_layer_vertical -location [list [expr {$x + 9.2}] 0] -force_to_die_boundary
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# report
set report [open $reports_dir/floorplan.txt w]
puts $report "die_um\t[format %.2f $die_width] x [format %.2f $die_height]"
puts $report "core_um\t[format %.2f $core_x0] [format %.2f $core_y0] [format %.2f $core_x1] [format %.2f $core_y1]"
puts $report "core_size_um\t[format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]]"
puts $report "aspect\t[format %.3f [expr {max($core_x1 - $core_x0, $core_y1 - $core_y0) / min($core_x1 - $core_x0, $core_y1 - $core_y0)}]]"
puts $report "cell_area_um2\t[format %.0f $cell_area] (scan twins counted)"
puts $report "west_region_um\t[format %.1f $west_width] wide, [format %.0f [dict get $side_area west]] um2 of cells"
puts $report "east_region_um\t[format %.1f $east_width] wide, [format %.0f [dict get $side_area east]] um2 of cells"
puts $report "macro_area_um2\t[format %.0f $macro_area]"
puts $report "utilization\t[format %.4f [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]"
foreach r {0 1 2 3 4} { puts $report "array_row$r\ty [format %.2f [lindex $row_bottom $r]] to [format %.2f [lindex $row_top $r]]" }
puts $report "array_x\t[format %.2f $array_x0] to [format %.2f $array_x1]"
foreach inst [find_insts *u_macro] {
    set box [$inst getBBox]
    puts $report "[$inst getName]\t[$inst getOrient]\t[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $report

save_stage 2_floorplan
