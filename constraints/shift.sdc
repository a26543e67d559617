# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# core_clk and out_clk reach only the clock controllers in shift
create_clock -name core_clk -period 9.091 [get_ports core_clk]
set_clock_uncertainty -setup 0.27 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name out_clk -period 10.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.30 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# scan shift
# test_mode high puts every branch and the register file on scan_clk and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# the controllers' mux selects are registered copies of scan_en, which stays high for the whole shift
set_case_analysis 1 [get_pins u_occ_core.u_mux.u_cell/S]
set_case_analysis 1 [get_pins u_occ_out.u_mux.u_cell/S]

# controller to gates
# the controllers' enables change only at the shift and capture boundaries, while the tester holds scan_clk low
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks out_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks scan_clk]
