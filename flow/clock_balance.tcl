source [file join [file dirname [info script]] settings.tcl]

# core_clk tree on extracted wires
# The tree stage balances on estimated wires. Routed, the tap of the register block came 0.1 ns
# later than estimated and the leaf gates of the extractors up to 0.14 ns earlier (R14j: 3.979
# ns of insertion and 0.590 ns of skew at ss, against 4.0 and 0.6). This session times the finished
# layout as the clock report does, at ss without the analysis derates, and lists the edits that the
# closing round makes: a tap whose flops come after insertion_aim gives back its last delay cell,
# and a leaf gate whose flops come more than gate_window ahead of the latest flop gets one.
set insertion_aim 3.94
set gate_window 0.47

set ::clock_tree_built 1
read_liberty $slow_lib
read_liberty $::env(MACRO_DIR)/$sram_master.lib
read_db $::env(RESULTS_DIR)/$::env(BALANCE_STAGE).odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
unset_timing_derate
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set block [ord::get_db_block]

proc arrival {pin} { expr {[sta::Pin_arrival $pin rise max] * 1e9} }
proc iterm_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# flops below a cell, through the tree's buffers, inverters and leaf gates
proc sinks_below {inst} {
    set sinks {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {__((clk)?(buf|inv|bufbuf|dlygate|clkdlybuf)|sdlclkp)} $master]} {
                lappend nets [[$load getFirstOutput] getNet]
            } elseif {![regexp {__dlx} $master]} {
                lappend sinks [iterm_pin $iterm]
            }
        }
    }
    return $sinks
}

# leaf sinks: the controller's own flops on the port's trunk are left out, as in the clock report
set times [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set times [get_full_name $pin] [arrival $pin]
}
set latest [tcl::mathfunc::max {*}[dict values $times]]
set times [dict filter $times script {name value} { expr {$value > $latest / 2} }]
set earliest [tcl::mathfunc::min {*}[dict values $times]]
puts "balance: core_clk leaf sinks from [format %.3f $earliest] to [format %.3f $latest] ns at ss"
set edits {}

# late taps
foreach inst [$block getInsts] {
    if {![regexp {^(.+)_delay_\d+$} [$inst getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    set tap ""
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match core_clk_tree_* [[$iterm getInst] getName]] && ![string match *_delay_* [[$iterm getInst] getName]]} {
            set tap [$iterm getInst]
        }
    }
    if {$tap eq ""} continue
    set names [lmap pin [sinks_below $tap] { get_full_name $pin }]
    set names [lmap name $names { expr {[dict exists $times $name] ? $name : [continue]} }]
    if {[llength $names] == 0} continue
    set tap_times [lmap name $names { dict get $times $name }]
    if {[tcl::mathfunc::max {*}$tap_times] <= $insertion_aim} continue
    set step [expr {[arrival [get_pins [$tap getName]/A]] - [arrival [get_pins [$inst getName]/A]]}]
    lappend edits [list trim [$inst getName] [format %.3f $step]]
    foreach name $names { dict set times $name [expr {[dict get $times $name] - $step}] }
}
set trimmed_latest [tcl::mathfunc::max {*}[dict values $times]]

# early leaf gates
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} continue
    set gate_times {}
    foreach pin [sinks_below $inst] {
        if {[dict exists $times [get_full_name $pin]]} { lappend gate_times [dict get $times [get_full_name $pin]] }
    }
    if {[llength $gate_times] == 0} continue
    if {$trimmed_latest - [tcl::mathfunc::max {*}$gate_times] > $gate_window} { lappend edits [list delay [$inst getName] -] }
}

set handle [open $::env(BALANCE_EDITS) w]
foreach edit $edits { puts $handle [join $edit \t] }
close $handle
puts "balance: [llength [lsearch -all -index 0 $edits trim]] taps give back a delay cell, latest then [format %.3f $trimmed_latest] ns; [llength [lsearch -all -index 0 $edits delay]] leaf gates get one"
