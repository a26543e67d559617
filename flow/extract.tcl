source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set stage $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)

# layout from the DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(MACRO_DIR)/$sram_master.lef
read_def $results_dir/$stage.def

# cut resistances
# the technology LEF gives none, which leaves every contact and via at 0 ohm, so each cut layer takes
# the kit's typical resistance per cut from its R+C deck, as sign-off's extraction does
set deck_file $::env(PDK_ROOT)/sky130A/libs.tech/ngspice/r+c/res_typical__cap_typical.spice
set deck [open $deck_file]
set deck_text [read $deck]
close $deck
foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\m$parameter=(\[0-9.eE+-\]+)" $deck_text -> ohms]} { error "extract: no $parameter in $deck_file" }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# extraction
# max rules with the slow cells, min with the fast ones
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $results_dir/${stage}_$corner.spef
