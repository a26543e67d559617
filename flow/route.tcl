source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

set ::clock_tree_built 1
load_stage 6_1_drivers
set_propagated_clock [all_clocks]
set_placement_padding -masters $padded_masters -left 1 -right 1

# global route
# capacity cuts keep room on met1 and met2, which carry the rails and the pin access, and leave the
# upper layers nearly whole for the long nets that run between the macro columns
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set congestion_report $reports_dir/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -congestion_iterations 100} message]} {
    write_db $results_dir/7_route_global.odb
    error "route: global route ends with overflow, see $congestion_report ($message)"
}

# repair on global routes
set repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} { source $::env(PNR_OPTIONS) }
set setup_margin 0.0
set hold_margin 0.05
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
# hold repair can size down a driver that a setup path shares, so setup gets a second pass
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# the congestion reroute at the end of the incremental route can detour the nets that repair just
# sized, and cost the rotators' sine tables 0.35 ns in one build, so setup is repaired once more
set slack_floor -0.1
if {[worst_slack -max] < $slack_floor} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
}
report_stage 7_global

# detailed routing starts only near timing closure
set worst [worst_slack -max]
if {$worst < $slack_floor} {
    write_db $results_dir/7_route_global.odb
    error "route: setup slack [format %.3f $worst] ns on global routes is below $slack_floor ns"
}

# antennas
# the SRAM inputs carry a gate area in the run-time LEF, so their nets are repaired like any other
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# detailed route
set route_iterations 64
set blockages [block_hidden_contacts]
detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
set contact_conflicts [free_hidden_contacts $blockages]
set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]

save_stage 7_route

set report [open $reports_dir/route.txt w]
puts $report "global_overflow\t0"
puts $report "layer_adjustments\t$layer_adjustments"
puts $report "router_violations\t$violations"
puts $report "antenna_violations\t$antennas"
puts $report "hidden_contact_conflicts\t$contact_conflicts"
close $report
if {$violations > 0} { error "route: $violations violations remain after detailed routing, see $reports_dir/route_drc.rpt" }
