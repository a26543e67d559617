proc report_stage {stage} {
    global reports_dir
    set report [open $reports_dir/${stage}_timing.txt w]
    puts $report "clock\tsetup_slack_slow_ns\thold_slack_fast_ns\thold_slack_slow_ns"
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        set row $clock
        foreach {delay corner} {max slow min fast min slow} {
            set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner -group_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        puts $report [join $row \t]
    }
    foreach scene [lmap scene [sta::scenes] { get_name $scene }] {
        puts $report "setup_slack_${scene}_ns\t[format %.3f [worst_slack -max -scene $scene]]"
        puts $report "hold_slack_${scene}_ns\t[format %.3f [worst_slack -min -scene $scene]]"
    }
    puts $report "setup_tns_ns\t[format %.2f [total_negative_slack -max]]"
    puts $report "hold_tns_ns\t[format %.2f [total_negative_slack -min]]"
    puts $report "setup_violators\t[sta::endpoint_violation_count max]"
    puts $report "hold_violators\t[sta::endpoint_violation_count min]"

    # cell counts
    # fill, taps and macros are left out; clock cells are those of the tree and the trunks
    set counts [dict create cells 0 buffers 0 inverters 0 clock_cells 0 registers 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
        set name [$master getName]
        if {[string match *__fill_* $name] || [string match *__decap_* $name]} continue
        dict incr counts cells
        if {[regexp {__(clk)?(buf|bufbuf|dlygate|clkdlybuf)} $name]} { dict incr counts buffers }
        if {[regexp {__(clk)?inv_} $name]} { dict incr counts inverters }
        if {[regexp {__(s|e|se)?df|__dlx} $name]} { dict incr counts registers }
        if {[string match clkbuf_* [$inst getName]] || [string match clkinv_* [$inst getName]] || [string match *_trunk_* [$inst getName]] || [string match scan_balance_* [$inst getName]]} {
            dict incr counts clock_cells
        }
    }
    dict for {key value} $counts { puts $report "$key\t$value" }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} > $reports_dir/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} > $reports_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_electrical.rpt
}
