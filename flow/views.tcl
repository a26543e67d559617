source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir
set_thread_count $::env(THREADS)

read_liberty $kit_lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(MACRO_DIR)/$sram_master.lib
read_db $results_dir/9_eco.odb

# met5 carries the supply straps alone
# the abstract then leaves met5 open but for the supply pins, so the chip's grid can reach them
set def [open $results_dir/9_eco.def]
set in_nets 0
set met5_wires 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 } elseif {[regexp {^END NETS} $line]} { break }
    if {$in_nets && [regexp {(ROUTED|NEW) met5 } $line]} { incr met5_wires }
}
close $def
set sram [[ord::get_db] findMaster $sram_master]
foreach obstruction [$sram getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "met5"} { incr met5_wires }
}
if {$met5_wires} { error "views: $met5_wires signal wires or macro obstructions on met5" }

# abstract
# every layer in use is closed over the die, and the obstructions on met5 and the wells are dropped
set raw_lef $work_dir/$design_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set input [open $raw_lef]
set output [open $views_dir/$design_top.lef w]
set skip 0
set in_obstruction 0
foreach line [split [string trimright [read $input] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer in {met5 nwell pwell}}]
    } elseif {!$in_obstruction} {
        set skip 0
    }
    if {!$skip} { puts $output $line }
}
close $input
close $output

# routed netlists
# the one with supplies keeps the tap cells, which join the wells to the rails
write_verilog -remove_cells [concat $fill_masters $tap_master] $views_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $views_dir/${design_top}_supplies.v

# typical parasitics
# ss and ff are the flow's own extraction of this database, with the max and min rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $views_dir/${design_top}_tt.spef
