source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage 7_route
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_masters
global_connect
check_placement -verbose

# final checks
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
check_power_grid -net VDD
check_power_grid -net VSS

# database, DEF and netlist go out before any extraction, which drops the router's patches
set stage 8_final
save_stage $stage
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/${stage}_netlist.v

# timing on extracted wires
# each corner's extraction rules are the kit's, max with the slow cells and min with the fast ones
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rule} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rule.calibre
    write_spef $results_dir/${stage}_$corner.spef
}
foreach corner {slow fast} { read_spef -corner $corner $results_dir/${stage}_$corner.spef }
report_stage $stage

set report [open $reports_dir/${stage}_checks.txt w]
puts $report "antenna_violations\t$antennas"
puts $report "unrouted_nets\t$unrouted"
close $report
if {$antennas > 0 || $unrouted > 0} { error "finish: $antennas antenna violations and $unrouted unrouted nets" }
