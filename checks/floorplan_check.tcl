# usage: openroad -exit -no_init checks/floorplan_check.tcl  (env: FLOORPLAN_DEF, SCAN_DEF, PLACED_DEF, PENDING)
source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
set listed 0
set pending_keys {}
if {[info exists ::env(PENDING)] && [file exists $::env(PENDING)]} {
    set handle [open $::env(PENDING)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(floorplan-[a-z-]+)\s} $line -> key]} { lappend pending_keys $key }
    }
    close $handle
}

proc verdict {key ok text} {
    global failures listed pending_keys
    if {$ok} {
        puts "PASS $key: $text"
    } elseif {$key in $pending_keys} {
        puts "OPEN $key: $text (listed in signoff/pending)"
        incr listed
    } else {
        puts "FAIL $key: $text"
        incr failures
    }
}

foreach name {FLOORPLAN_DEF SCAN_DEF PLACED_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL inputs: $name is not set or its file is missing"
        exit 1
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc area_of {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# floorplan outline
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
verdict floorplan-aspect [expr {$aspect <= 1.3}] \
    "core [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.2f $aspect], limit 1.3"
odb::dbChip_destroy [[ord::get_db] getChip]

# utilization before placement
# the specification counts the scan flops, which replace the plain flops in the stage after the floorplan
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [area_of $block] cells macros
set start_utilization [expr {($cells + $macros) / $core_area}]
verdict floorplan-utilization [expr {abs($start_utilization - 0.55) <= 0.02}] \
    "cells and macros fill [format %.1f [expr {100 * $start_utilization}]]% of the core with the scan flops in, before placement, target 55%"
odb::dbChip_destroy [[ord::get_db] getChip]

# placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [area_of $block] cells macros
set placed_utilization [expr {($cells + $macros) / (double([um [$core dx]]) * [um [$core dy]])}]
verdict floorplan-placed-utilization [expr {$placed_utilization <= 0.68}] \
    "[format %.1f [expr {100 * $placed_utilization}]]% after placement, 68% at most for a clean route on met1 to met4"

# macros
set sram_insts [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]} }]]
verdict floorplan-macro-count [expr {[llength $sram_insts] == 14}] "[llength $sram_insts] SRAM macros, 14 expected"
set columns {}
set overlap 0
set outside 0
foreach name $sram_insts {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
    dict lappend columns [$box xMin] [$inst getOrient]
    foreach other $sram_insts {
        if {$other eq $name} continue
        set obox [[$block findInst $other] getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { incr overlap }
    }
}
verdict floorplan-macro-legal [expr {$overlap == 0 && $outside == 0}] "$overlap macro overlaps, $outside macros outside the core"
set column_orients {}
foreach x [lsort -integer [dict keys $columns]] {
    set orients [lsort -unique [dict get $columns $x]]
    lappend column_orients [expr {[llength $orients] == 1 ? [lindex $orients 0] : "mixed"}]
}
set alternate [expr {[llength $column_orients] == 3}]
foreach first [lrange $column_orients 0 end-1] second [lrange $column_orients 1 end] {
    if {$first eq "mixed" || $first eq $second} { set alternate 0 }
}
verdict floorplan-macro-orientation $alternate "column orientations west to east: $column_orients, alternate columns mirrored"

# keep-outs
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach name $sram_insts {
        set mbox [[$block findInst $name] getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
verdict floorplan-keepout [expr {$intruders == 0}] "$intruders cells inside a macro or its [format %.1f $macro_halo] um halo"

# pin sides
set sides {
    west  {core_clk core_rst_n smp0_* smp1_* smp2_* smp3_*}
    east  {out_clk out_rst_n m_axis_*}
    south {reg_clk reg_rst_n reg_* scan_clk test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set edge_tolerance [expr {[$block getDbUnitsPerMicron] * 1}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {$wanted eq "" && [string match $pattern $name]} { set wanted $side } }
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x - [$die xMin] < $edge_tolerance ? "west" : $x > [$die xMax] - $edge_tolerance ? "east" : $y - [$die yMin] < $edge_tolerance ? "south" : $y > [$die yMax] - $edge_tolerance ? "north" : "inside"}]
    if {$wanted eq "" || $side ne $wanted} { lappend misplaced "$name ($side, wanted [expr {$wanted eq {} ? {none} : $wanted}])" }
}
verdict floorplan-pin-sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# supply pins and routing layers
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend supply_layers [[$shape getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict floorplan-supply-pins [expr {$supply_layers eq "met5"}] "supply pin layers: [expr {$supply_layers eq {} ? {none} : $supply_layers}], met5 wanted"
# signal wiring in the DEF's NETS section, where a routed segment names its layer
set high_wires 0
set in_nets 0
set handle [open $::env(PLACED_DEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 } elseif {[regexp {^END NETS} $line]} { break }
    if {$in_nets && [regexp {(ROUTED|NEW) met5 } $line]} { incr high_wires }
}
close $handle
verdict floorplan-routing-layers [expr {$max_routing_layer eq "met4" && $high_wires == 0}] \
    "flow routes signals up to $max_routing_layer, $high_wires signal wires on met5"

# drivers at slew-limited macro pins
set far {}
set worst 0.0
foreach name $sram_insts {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set dbox [[$driver getInst] getBBox]
            set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
            set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
            set distance [um [expr {abs($dx - $px) + abs($dy - $py)}]]
            set worst [expr {max($worst, $distance)}]
            if {$distance > 30.0} { lappend far "$name/[[$iterm getMTerm] getName]" }
        }
    }
}
verdict floorplan-driver-distance [expr {[llength $far] == 0}] \
    "[llength $far] address and mask pins with a driver over 30 um away, worst [format %.1f $worst] um"

# scan
set plain_flops 0
set scan_flops 0
set controller_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e?df)[a-z]+_[0-9]+$} $master]} {
        incr scan_flops
    } elseif {[regexp {__(e?df)[a-z]+_[0-9]+$} $master]} {
        # the clock controllers run on the port clocks and stay out of the chains
        if {[string match u_occ_* [$inst getName]]} { incr controller_flops } else { incr plain_flops }
    }
}
verdict floorplan-scan-flops [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, $plain_flops plain flops, $controller_flops controller flops kept plain"
# the enable flops of the branch gates must not shift, or a shifted 1 opens a gate while a mux changes;
# the leaf gates' enables are scanned, since a leaf gate is open while the chains shift
set scanned_enables {}
set branch_gates 0
foreach inst [$block getInsts] {
    if {![string match *__*lclkp_* [[$inst getMaster] getName]] || ![string match u_occ_* [$inst getName]]} continue
    incr branch_gates
    set net [[$inst findITerm GATE] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set driver_master [[$driver getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $driver_master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[regexp {__s(e?df)[a-z]+_[0-9]+$} $driver_master]} { lappend scanned_enables [$driver getName] }
        break
    }
}
verdict floorplan-scan-enables [expr {$branch_gates > 0 && [llength $scanned_enables] == 0}] \
    "[llength $scanned_enables] of $branch_gates branch gate enables driven by scan flops[expr {[llength $scanned_enables] ? ": [join $scanned_enables {, }]" : ""}]"

set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {[llength [$net getITerms]] > 0} { incr chains }
}
verdict floorplan-scan-chains [expr {$chains >= 1 && $chains <= 24}] "$chains stitched chains, at most 24"

puts "floorplan check: $failures failed, $listed open and listed"
exit [expr {$failures > 0}]
