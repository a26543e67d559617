# core_clk
create_clock -name core_clk -period 9.091 [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# out_clk
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# at-speed capture
# test_mode high moves the register file onto scan_clk through u_reg_clk_mux
set_case_analysis 1 [get_ports test_mode]
# scan_en low during the launch and capture pulses
set_case_analysis 0 [get_ports scan_en]
# the controllers' mux selects are registered copies of scan_en, which is low for the whole capture window
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_occ_out.u_mux.u_cell/S]

# register file clock for the shared port and crossing files
set register_clock scan_clk

# resets
# the synchronizers are bypassed, and the tester moves a reset only while scan_clk is low and no capture
# pulse is due, so half a scan_clk period bounds the release in place of the faster functional period
set reset_bound 20.0
