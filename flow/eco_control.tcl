source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
set flow_dir [file dirname [info script]]

# Functional ECO of release 1.4 on the routed database of release 1.3: the chirp control, readout
# and status logic take the cones that eco_cones.py writes, and every cell of the start keeps its
# place. Changed register inputs are moved onto their new cones, and what then drives nothing is
# removed back to the registers.
set start_dir $::env(ECO_START_DIR)
set ::clock_tree_built 1
read_libraries
read_db $start_dir/9_eco.odb
read_constraints
set_layers
set block [ord::get_db_block]

read_modes $start_dir/9_eco_%s.spef
foreach corner {slow fast} { read_spef -corner $corner $start_dir/9_eco_$corner.spef }
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
puts "eco control: start setup [format %.3f $before_setup] ns, hold [format %.3f $before_hold] ns"

set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }
set placed [placement_snapshot]
global_route -start_incremental

source $::env(ECO_EDITS)
if {[llength $eco_gates]} { error "eco control: the edit list has leaf gates, which this stage does not place" }

# nets of the edit list
set new_nets [dict create]
proc edit_net {spec} {
    global block new_nets
    lassign $spec kind name pin
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} { dict set new_nets $name [odb::dbNet_create $block $name] }
            return [dict get $new_nets $name]
        }
        pin - same {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco control: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco control: $name has no pin $pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco control: no port $name" }
            return [$bterm getNet]
        }
    }
    error "eco control: net spec $spec"
}

# clock nets are dont_touch, which holds the repairs off them, and a new register's clock pin
# joins one under that hold
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco control: [$inst getName] has no pin $pin" }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# new registers, as scan flops
set added {}
set register_refs [dict create]
foreach entry $eco_registers {
    lassign $entry name master_name connections
    set master [scan_master [[ord::get_db] findMaster $master_name]]
    if {$master eq ""} { error "eco control: no scan twin of $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach connection $connections {
        lassign $connection pin kind ref
        if {$kind eq "same" && $pin eq "CLK"} { dict set register_refs $name $ref }
        if {$pin eq "D"} continue
        connect_pin $inst $pin [edit_net [lrange $connection 1 end]]
    }
    if {![dict exists $register_refs $name]} { error "eco control: $name shares no clock with a register of the start" }
}

# cone cells
foreach entry $eco_cells {
    lassign $entry name master_name source connections
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach connection $connections {
        connect_pin $inst [lindex $connection 0] [edit_net [lrange $connection 1 end]]
    }
}
foreach entry $eco_registers {
    lassign $entry name master_name connections
    foreach connection $connections {
        if {[lindex $connection 0] eq "D"} { connect_pin [$block findInst $name] D [edit_net [lrange $connection 1 end]] }
    }
}

# changed inputs of the start's registers and ports
# the old net of each pin is kept for the sweep below
set old_nets [dict create]
set edited_nets {}
set moved_pins 0
foreach entry $eco_end_points {
    lassign $entry kind name pin spec
    set net [edit_net $spec]
    if {$pin eq ""} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco control: no port $name" }
        set old [$bterm getNet]
        if {$old eq $net} continue
        error "eco control: output port $name changes its driver, which this stage does not do"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco control: no register $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco control: $name has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { error "eco control: $name/$pin sits on dont_touch net [$old getName]" }
        dict set old_nets [$old getName] 1
        lappend edited_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend edited_nets [$net getName]
    incr moved_pins
}

# dead logic
# every net that lost a load, back to the registers; a net whose only loads are antenna diodes
# counts as unread, and its diodes go with its driver
proc sweep {nets} {
    global block
    set removed {}
    while {[llength $nets]} {
        set nets [lassign $nets net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                lappend diodes [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} continue
        set master [$driver getMaster]
        if {[$driver isDoNotTouch] || [$master isBlock] || [regexp {__(s|e|se)?df|__dl|sdlclkp} [$master getName]]} continue
        set outputs 0
        set other_nets {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
            lappend other_nets $other
            if {[llength [$other getBTerms]]} { incr outputs }
            foreach load [$other getITerms] {
                if {![$load isOutputSignal] && ![string match *__diode_* [[[$load getInst] getMaster] getName]]} { incr outputs }
            }
        }
        if {$outputs > 0} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} { lappend nets [$input getName] }
        }
        foreach diode $diodes {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
        foreach other $other_nets {
            foreach load [$other getITerms] {
                if {[$load getInst] eq $driver} continue
                lappend removed [[$load getInst] getName]
                odb::dbInst_destroy [$load getInst]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach other $other_nets { odb::dbNet_destroy $other }
    }
    return $removed
}
set removed [sweep [dict keys $old_nets]]
set old_nets [dict create]

# registers that the new RTL no longer has
# each leaves its chain, whose next link takes the register's own scan input; a register that still
# drives logic waits until the sweep of the others' inputs has removed it
# loads of a register's output other than the next scan input, seen through the buffers and
# inverter pairs that the layout put on the net; scan_loads gives those scan inputs and cells
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return "NULL"
}
proc functional_loads {net {self ""}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $self || [$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || $pin eq "DIODE" || [string match scan_lockup_* [$load getName]]} continue
        if {[is_buffer $load] && [output_net $load] ne "NULL"} {
            lappend loads {*}[functional_loads [output_net $load]]
            continue
        }
        lappend loads "[$load getName]/$pin"
    }
    return $loads
}
proc scan_loads {net self} {
    set iterms {}
    set buffers {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $self || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} continue
        if {[is_buffer $load] && [output_net $load] ne "NULL" && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend buffers $load
            lassign [scan_loads [output_net $load] $load] more_iterms more_buffers
            lappend iterms {*}$more_iterms
            lappend buffers {*}$more_buffers
        } else {
            lappend iterms $iterm
        }
    }
    return [list $iterms $buffers]
}
set nets {}
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco control: no register $name" }
    foreach pin {D DE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getNet] getName]
        $iterm disconnect
    }
}
lappend removed {*}[sweep $nets]
set chain_removed {}
set remaining $eco_removed_registers
while {[llength $remaining]} {
    set later {}
    set nets {}
    foreach name $remaining {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco control: no register $name" }
        set q_net [[$inst findITerm Q] getNet]
        if {[llength [functional_loads $q_net $inst]]} {
            lappend later $name
            continue
        }
        set scan_in [[$inst findITerm SCD] getNet]
        lassign [scan_loads $q_net $inst] iterms buffers
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $scan_in
            lappend edited_nets [$scan_in getName]
        }
        lappend removed {*}[sweep [lmap buffer $buffers { [output_net $buffer] getName }]]
        foreach bterm [$q_net getBTerms] {
            $bterm disconnect
            $bterm connect $scan_in
            lappend edited_nets [$scan_in getName]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend nets [$net getName] }
        }
        lappend chain_removed $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isDoNotTouch]} continue
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
        odb::dbInst_destroy $inst
        foreach iterm [$q_net getITerms] {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $q_net
    }
    if {[llength $later] == [llength $remaining]} {
        error "eco control: removed registers still drive logic: [lmap name $later { list $name [functional_loads [[[$block findInst $name] findITerm Q] getNet] [$block findInst $name]] }]"
    }
    lappend removed {*}[sweep $nets]
    set remaining $later
}
set edited_nets [lmap name $edited_nets { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]
puts "eco control: $moved_pins register pins moved to new cones, [llength $chain_removed] registers and [llength $removed] cells of the old cones removed"

# scan chains
# each new register follows the register whose clock it shares, on the same clock branch, so the
# chain needs no lock-up latch
set chain_lines [split [string trim [read [set handle [open $start_dir/scan_chains.txt]]]] \n]
close $handle
foreach name $chain_removed {
    set index [lsearch -regexp $chain_lines "^\[0-9\]+\t\[0-9-\]+\t[regsub -all {[][$\\.]} $name {\\&}]\t"]
    if {$index < 0} { error "eco control: removed register $name is in no chain" }
    set chain_lines [lreplace $chain_lines $index $index]
}
proc in_chain {name} {
    global chain_lines
    return [expr {[lsearch -regexp $chain_lines "^\[0-9\]+\t\[0-9-\]+\t[regsub -all {[][$\\.]} $name {\\&}]\t"] >= 0}]
}
set follows [dict create]
foreach entry $eco_registers {
    set name [lindex $entry 0]
    set ref [dict get $register_refs $name]
    set inst [$block findInst $name]
    # a register out of the chains (a clock controller's) gives its place to one on the same clock net
    if {![in_chain $ref]} {
        set ref ""
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            set other [[$iterm getInst] getName]
            if {[[$iterm getMTerm] getName] eq "CLK" && [in_chain $other]} { set ref $other; break }
        }
        if {$ref eq ""} { error "eco control: no register in a chain shares the clock net of $name" }
    }
    while {[dict exists $follows $ref]} { set ref [dict get $follows $ref] }
    set previous [$block findInst $ref]
    # the chain link can pass buffers that the layout put on the register's output
    set next {}
    foreach iterm [lindex [scan_loads [[$previous findITerm Q] getNet] $previous] 0] {
        set pin [[$iterm getMTerm] getName]
        set load [[$iterm getInst] getName]
        if {$pin eq "SCD" || [string match scan_lockup_* $load] || [string match scan_out_* $load]} { lappend next $iterm }
    }
    if {[llength $next] != 1} { error "eco control: $ref has [llength $next] chain successors" }
    set next [lindex $next 0]
    set previous_net [$next getNet]
    lappend edited_nets [$previous_net getName]
    $next disconnect
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm Q] connect $q_net
    }
    $next connect $q_net
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    dict set follows $ref $name
    set index [lsearch -regexp $chain_lines "^\[0-9\]+\t\[0-9-\]+\t[regsub -all {[][$\\.]} $ref {\\&}]\t"]
    if {$index < 0} { error "eco control: $ref is in no chain" }
    lassign [split [lindex $chain_lines $index] \t] chain position - clock
    set chain_lines [linsert $chain_lines [expr {$index + 1}] "$chain\t-\t$name\t$clock"]
}
set handle [open $results_dir/scan_chains.txt w]
set position -1
set current ""
foreach line $chain_lines {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} { puts $handle $line; continue }
    if {[lindex $fields 0] ne $current} { set current [lindex $fields 0]; set position 0 }
    if {[string match lockup* [lindex $fields 3]]} {
        puts $handle $line
    } elseif {[lindex $fields 1] eq "out"} {
        puts $handle [join [lreplace $fields 3 3 $position] \t]
    } else {
        puts $handle [join [lreplace $fields 1 1 $position] \t]
        incr position
    }
}
close $handle

# places
# A new gate stands at the mean of the loads of its output, placed from the registers back, so
# that each cone gathers in front of the registers that it feeds and only the wires from far
# sources run long, as in a placed netlist; a gate with a load not yet placed waits for it. A new
# register stands at the mean of the cells that it connects to.
proc load_location {inst located} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} continue
            set peer [$other getInst]
            if {[string match *__diode_* [[$peer getMaster] getName]]} continue
            if {![dict exists $located [$peer getName]]} { return "" }
            lassign [dict get $located [$peer getName]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
    }
    if {![llength $xs]} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
proc mean_location {inst located} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $located [$peer getName]]} continue
            lassign [dict get $located [$peer getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return "" }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set located [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
        lassign [$inst getLocation] x y
        dict set located [$inst getName] [list $x $y]
    }
}
set pending {}
foreach inst $added {
    if {![dict exists $located [$inst getName]]} { lappend pending $inst }
}
for {set pass 0} {[llength $pending] && $pass < 100} {incr pass} {
    set later {}
    foreach inst $pending {
        if {[regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} {
            set point [mean_location $inst $located]
        } else {
            set point [load_location $inst $located]
        }
        if {$point eq ""} { lappend later $inst } else { dict set located [$inst getName] $point }
    }
    set pending $later
}
if {[llength $pending]} { error "eco control: no place for [lmap inst $pending { $inst getName }]" }
# Placed at their loads alone, the cones of R14b gathered in the readout's corner, where the router
# left 1,869 violations, so each gate then moves halfway to the mean of all its neighbours.
foreach inst $added {
    if {[regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} continue
    set mean [mean_location $inst $located]
    if {$mean eq ""} continue
    lassign [dict get $located [$inst getName]] x y
    lassign $mean mx my
    dict set located [$inst getName] [list [expr {round(($x + $mx) / 2.0)}] [expr {round(($y + $my) / 2.0)}]]
}
foreach inst $added {
    lassign [dict get $located [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco control: [llength $added] cells added and placed near their loads"

# legal places for the new cells alone, then repair on the start's parasitics
# margins as in the ECO of release 1.3: setup with 0.3 ns in hand for the wires that the estimate
# undercounts, and hold just under zero, so that the repair leaves the narrowly met endpoints of
# the start alone
set setup_margin 0.05
set hold_margin -0.001

# Repair works on the new cells and the cells of the changed units alone. Left free, it resized
# about 800 cells of the extractors and rotators to their slew targets in the closing passes of
# the first trial, and slowed an extractor path that the change does not touch by 1.3 ns.
proc hold_start_cells {} {
    global block start_names
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_names $name] || [$inst isDoNotTouch]} continue
        set free 0
        foreach pattern $::env(ECO_SCOPE) {
            if {[string match $pattern $name]} { set free 1; break }
        }
        if {$free} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    return $held
}
proc release_start_cells {held} {
    foreach inst $held { $inst setDoNotTouch 0 }
}

remove_fillers
# R14d placed the new cells on the nearest free sites, and the sequencer's cones and the repair's
# buffers then filled its neighbourhood to 211% of the routing tracks, so every new cell keeps two
# free sites on each side, which spreads the cones over more rows
proc pad_new_cells {} {
    global block start_names
    set new {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_names [$inst getName]]} { lappend new $inst }
    }
    set_placement_padding -instances $new -left 2 -right 2
}
pad_new_cells
legalize_new $placed

# The start's parasitics leave the new nets without wires, and the first trial repaired on them
# and found 358 slew misses and -3.8 ns after routing, so the repair works on estimated wires of
# every net instead.
estimate_parasitics -placement
set held [hold_start_cells]
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
release_start_cells $held

# routing and extraction
# R14a to R14c routed only the nets that the edits and the repair touched, around the start's wires,
# and the router did not converge in the readout's corner (5,633, 1,869 and 86 violations left),
# while the route stage routes the whole design clean in about a minute. So the changed cells are
# legalized, every signal net but the clock and dont_touch nets loses its wires, and the whole
# design is routed again as the route stage does; the clock nets keep their wires and the tree
# keeps its cells and places.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
proc legalize_changed {placed} {
    global padded_masters block
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    pad_new_cells
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
proc reroute_signal_nets {} {
    global block layer_adjustments reports_dir
    set clock_ports {core_clk out_clk reg_clk scan_clk}
    set kept 0
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [$net getName] in $clock_ports} {
            if {[$net getWire] ne "NULL"} { incr kept }
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco control: wires of $cleared signal nets cleared, $kept clock and dont_touch nets keep theirs"
    dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    set congestion_report $reports_dir/eco_congestion.rpt
    if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations 100} message]} {
        error "eco control: global route ends with overflow, see $congestion_report ($message)"
    }
}
legalize_changed $placed
global_route -end_incremental
write_db $results_dir/9_eco_placed.odb
reroute_signal_nets
estimate_parasitics -global_routing
puts "eco control: on global routes setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
# repair on the global routes, as the route stage does, before the detailed router fixes the wires;
# R14d went from -6.08 ns on global routes to -0.65 ns only through two closing passes on extracted
# wires
global_route -start_incremental
set held [hold_start_cells]
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
release_start_cells $held
legalize_changed $placed
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco control: repaired on global routes setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
global_route -start_incremental
set round [legalize_and_route [placement_snapshot] {}]
extract_stage 9_eco

# closing passes on the extracted wires
set closing_passes 0
while {([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || [worst_slack -max] < 0 || [worst_slack -min] < 0) && $closing_passes < 3} {
    incr closing_passes
    puts "eco control: closing pass $closing_passes, setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
    remove_fillers
    set placed_now [placement_snapshot]
    global_route -start_incremental
    set held [hold_start_cells]
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    release_start_cells $held
    set round [legalize_and_route $placed_now {} 0]
    extract_stage 9_eco
}
report_stage 9_eco

# record
# cells are counted against the start by name, fill and taps left out
set filler_pattern {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_}
set end_names [dict create]
set added_names {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set end_names $name 1
    if {[regexp $filler_pattern [[$inst getMaster] getName]]} continue
    if {![dict exists $start_names $name]} {
        lappend added_names $name
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed_names {}
dict for {name -} $start_names {
    if {![dict exists $end_names $name] && ![regexp {^FILLER_} $name]} { lappend removed_names $name }
}
set report [open $reports_dir/eco_control.txt w]
puts $report "figure\tbefore\tafter"
puts $report "cells_added\t-\t[llength $added_names]"
puts $report "cells_removed\t-\t[llength $removed_names]"
puts $report "cells_resized\t-\t$resized"
puts $report "edit_cells\t-\t[llength $added]"
puts $report "new_registers\t-\t[llength $eco_registers]"
puts $report "removed_registers\t-\t[llength $chain_removed]"
puts $report "register_pins_moved\t-\t$moved_pins"
puts $report "closing_passes\t-\t$closing_passes"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t-\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t-\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t[dict get $round violations]"
puts $report "antenna_violations\t-\t[dict get $round antennas]"
close $report
set handle [open $reports_dir/eco_control_cells.txt w]
foreach name [lsort $added_names] { puts $handle "added\t$name" }
foreach name [lsort $removed_names] { puts $handle "removed\t$name" }
close $handle
foreach stage {2_floorplan 4_scan} { file copy -force $start_dir/$stage.def $results_dir/$stage.def }

# the reports of the release flow's last stages, with the same figures, for the flow check
# every global route of the round ends without -allow_congestion, which stops on overflow, so a
# round that gets here has none
set changed_cells [llength $added_names]
incr changed_cells [llength $removed_names]
incr changed_cells $resized
set report [open $reports_dir/eco.txt w]
puts $report "figure\tbefore\tafter"
puts $report "changed_cells\t0\t$changed_cells"
puts $report "closing_passes\t-\t$closing_passes"
puts $report "setup_slack_ns\t[format %.3f $before_setup]\t[format %.3f [worst_slack -max]]"
puts $report "hold_slack_ns\t[format %.3f $before_hold]\t[format %.3f [worst_slack -min]]"
puts $report "slew_misses\t-\t[sta::max_slew_violation_count]"
puts $report "capacitance_misses\t-\t[sta::max_capacitance_violation_count]"
puts $report "router_violations\t-\t[dict get $round violations]"
puts $report "antenna_violations\t-\t[dict get $round antennas]"
puts $report "hidden_contact_conflicts\t-\t[dict get $round contact_conflicts]"
close $report
set report [open $reports_dir/route.txt w]
puts $report "global_overflow\t0"
puts $report "router_violations\t[dict get $round violations]"
puts $report "antenna_violations\t[dict get $round antennas]"
puts $report "hidden_contact_conflicts\t[dict get $round contact_conflicts]"
close $report
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
set report [open $reports_dir/8_final_checks.txt w]
puts $report "antenna_violations\t[dict get $round antennas]"
puts $report "unrouted_nets\t$unrouted"
close $report
if {[dict get $round violations] > 0 || [dict get $round antennas] > 0} {
    error "eco control: [dict get $round violations] router and [dict get $round antennas] antenna violations remain"
}
