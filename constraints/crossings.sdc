# core and stream sides
# gray pointers and the flush handshake cross here, so the bound stays below the faster period
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]

# register file and core
# settings and status words are held while a synchronized four-phase request announces them
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks $register_clock] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 9.0 -from [get_clocks core_clk] -to [get_clocks $register_clock]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $register_clock]

# resets
# each reset is asserted asynchronously and released through its own synchronizer
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n out_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n out_rst_n reg_rst_n}]
