# core_clk
create_clock -name core_clk -period 9.091 [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# out_clk
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# functional mode
# test_mode low selects the functional clock at every mux and keeps the gates on their idle enables
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# register file clock for the shared port and crossing files
set register_clock reg_clk

# resets
# released within the faster period
set reset_bound 9.0
