# options of the layout tool's own, read by the flow's stage scripts

# clock tree
# the tree builder spends skew on timing unless it is bounded; the slew aim is set at the slow
# corner, where a clock edge is about 1.6 times as slow as at the typical one
set cts_options {-max_skew 0.5 -max_slew 0.2}

# repair after the tree
# its last steps would move clock tree cells and add insertion delay
set repair_options {-skip_last_gasp}

# estimates
# the tree stage balances its taps and repairs on estimated wires; read from the kit's extraction
# rules at the slow corner, they take in the clock nets' wide rule and match the routed tree
set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
