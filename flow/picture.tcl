source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(MACRO_DIR)/$sram_master.lef
read_def $::env(LAYOUT_DEF)

# supply straps hide the cells at this scale
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
