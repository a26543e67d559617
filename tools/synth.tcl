lassign $argv settings_file file_list sdc_file out_dir threads
source $settings_file
file mkdir $out_dir

# libraries
# the SRAM view comes last because the first Liberty file sets the units
read_liberty $slow_lib
read_liberty $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set_dont_use [concat $dont_use $synth_dont_use]
set_thread_count $threads

# sources
proc read_file_list {list_file} {
    set base [file dirname [file dirname [file normalize $list_file]]]
    set files {}
    set includes {}
    set handle [open $list_file]
    foreach line [split [read $handle] \n] {
        regsub {(//|#).*} $line {} line
        foreach word $line {
            if {[string match +incdir+* $word]} {
                foreach dir [lrange [split $word +] 2 end] { if {$dir ne ""} { lappend includes [file join $base $dir] } }
            } elseif {[string match -* $word] || [string match +* $word]} {
                error "file list $list_file: option $word is not handled"
            } else {
                lappend files [file join $base $word]
            }
        }
    }
    close $handle
    return [list $files $includes]
}
lassign [read_file_list $file_list] rtl_files include_dirs
set read_options [list -top $design_top]
foreach dir [lsort -unique [concat $include_dirs [lmap file $rtl_files { file dirname $file }]]] {
    lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$rtl_files

# design rules
# registers keep their names and polarity, so the RTL checks and the equivalence check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -in_place {*}$design_units

# constraints
read_sdc -read_dir /opt/signoff $sdc_file
# an always-enabled branch gate is kept only under dont_touch
set_dont_touch [get_cells -hierarchical *u_gate*.u_cell]
set_dont_touch [get_cells -hierarchical *u_mux.u_cell]
set_dont_touch [get_cells u_reg_clk_mux.u_cell]

synthesize -effort $synth_effort -stages $out_dir/stages

# results
write_netlist -flat -paths $out_dir/$design_top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
foreach clock {core_clk out_clk reg_clk} {
    report_checks -to [get_clocks $clock] -path_count 1 > $out_dir/synth_$clock.rpt
}

# cell count
# logic counts every cell but buffers, tie cells and macros
set handle [open $out_dir/$design_top.v]
set counts [dict create all 0 logic 0 registers 0 buffers 0 ties 0 macros 0]
while {[gets $handle line] >= 0} {
    if {![regexp {^  (sky130_\S+) } $line -> cell]} continue
    if {[string match sky130_sram_* $cell]} { dict incr counts macros; continue }
    dict incr counts all
    if {[regexp {__(clk)?buf_|__dlygate|__dlymetal} $cell]} {
        dict incr counts buffers
    } elseif {[string match *__conb_* $cell]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        if {[regexp {__(s|e|se)?df|__dl[x]} $cell]} { dict incr counts registers }
    }
}
close $handle
set report [open $out_dir/synth_counts.rpt w]
dict for {name value} $counts { puts $report "$name\t$value" }
close $report
