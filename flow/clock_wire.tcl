source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef_layout
read_db $results_dir/9_eco.odb
set block [ord::get_db_block]

# tree nets on the double rule
set rule_name clock_double
set nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $rule_name} continue
    if {[$net getWire] eq "NULL"} { error "clock_wire: [$net getName] has no wire" }
    lappend nets $net
}
if {[llength $nets] == 0} { error "clock_wire: no net on $rule_name" }

# wire capacitance at the ss rules, without pins
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set length 0.0
set capacitance 0.0
set pins 0
foreach net $nets {
    set length [expr {$length + [um [[$net getWire] getLength]]}]
    set capacitance [expr {$capacitance + [$net getTotalCapacitance 0 1]}]
    incr pins [llength [$net getITerms]]
}

set report [open $reports_dir/clock_wire.txt w]
puts $report "database\t9_eco"
puts $report "nets\t[llength $nets] on $rule_name, [format %.1f [expr {double($pins) / [llength $nets]}]] pins each"
puts $report "wire_um\t[format %.0f $length]"
puts $report "wire_c_ff_per_um\t[format %.4f [expr {$capacitance / $length}]]"
close $report
