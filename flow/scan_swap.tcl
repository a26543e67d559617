source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pdn

# scan flops
# every flop on a branch of the clock controllers takes its scan twin, with SCE on the scan enable
# and SCD on its own Q until the chains are stitched, so shift holds each flop and no input floats
set block [ord::get_db_block]
set enable_net [$block findNet $scan_enable_port]
if {$enable_net eq "NULL"} { error "scan swap: no net on port $scan_enable_port" }
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_master $master]
    if {$twin eq ""} continue

    # the controllers' own flops run on the port clocks and must keep running while scan_en moves
    set clock_net NULL
    foreach iterm [$inst getITerms] { if {[$iterm isClocked]} { set clock_net [$iterm getNet] } }
    if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]] > 0} {
        dict incr kept [$master getName]
        continue
    }

    # the enable flops of the branch gates stay out of the chains too, because a shifted 1 there
    # would open a gate while the controller's mux changes; the leaf gates' enables are scanned
    set output_net [[$inst findITerm Q] getNet]
    set drives_gate 0
    if {$output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
            set gate [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "GATE" && [string match *__*lclkp_* [[$gate getMaster] getName]] && [string match u_occ_* [$gate getName]]} { set drives_gate 1 }
        }
    }
    if {$drives_gate} {
        dict incr kept [$master getName]
        continue
    }

    set data_net [[$inst findITerm Q] getNet]
    if {$data_net eq "NULL"} {
        set data_net [odb::dbNet_create $block "[$inst getName]_q"]
        [$inst findITerm Q] connect $data_net
    }

    # the twin has two more pins, so the cell is made anew under its name, nets and region group
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $data_net
    if {$group ne "NULL"} { $group addInst $inst }
    dict incr swapped [$twin getName]
}

# leaf gates
# the RTL ties each leaf gate's SCE low, and here it joins the scan enable, so every gate is open
# while the chains shift and its flops shift with them
set leaf_gate_count 0
foreach gate [leaf_gates] {
    set pin [$gate findITerm SCE]
    $pin disconnect
    $pin connect $enable_net
    incr leaf_gate_count
}
# The RTL has one leaf gate a word, and each gate is split here into gates of at most eight flops
# in bit order, the first keeping the RTL's gate and the others named u_gate_N. A gate's net then
# draws its flops together in placement, where a word's net alone let them spread, and the tree
# stage splits further by place (see cts.tcl).
set leaf_gate_flops 8
set leaf_gate_copies 0
foreach gate [leaf_gates] {
    set name [$gate getName]
    if {![regexp {^(.*\.u_gate(?:_word[0-9]+)?)\.u_cell$} $name -> prefix]} { error "scan swap: leaf gate $name does not end in u_gate.u_cell or u_gate_wordN.u_cell" }
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {bits\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> bit]} { error "scan swap: no bit in [[$iterm getInst] getName] behind $name" }
        lappend flops [list $bit $iterm]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set parts [expr {($count + $leaf_gate_flops - 1) / $leaf_gate_flops}]
    for {set part 1} {$part < $parts} {incr part} {
        set low [expr {$count * $part / $parts}]
        set high [expr {$count * ($part + 1) / $parts - 1}]
        copy_leaf_gate $gate "${prefix}_$part.u_cell" [lmap flop [lrange $flops $low $high] { lindex $flop 1 }]
        incr leaf_gate_copies
    }
}
global_connect

set report [open $reports_dir/scan_swap.txt w]
puts $report "master\tcount"
set total 0
dict for {name count} $swapped {
    puts $report "$name\t$count"
    incr total $count
}
puts $report "swapped\t$total"
dict for {name count} $kept { puts $report "kept $name\t$count" }
puts $report "leaf_gates_on_scan_enable\t$leaf_gate_count"
puts $report "leaf_gates_split_by_bit\t$leaf_gate_copies"
close $report
puts "scan swap: $total flops take their scan twins, $leaf_gate_count leaf gates open on the scan enable, $leaf_gate_copies copies for eight flops a gate"

save_stage 4_scan
