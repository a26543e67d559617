# options of the layout tool's own, read by the flow's stage scripts

# clock tree
# the tree builder spends skew on timing unless it is bounded, and a looser slew at the
# leaves takes about 0.8 ns off the core_clk insertion at the slow corner
set cts_options {-max_skew 0.5 -max_slew 0.25}

# repair after the tree
# its last steps would move clock tree cells and add insertion delay
set repair_options {-skip_last_gasp}
