source /opt/signoff/sdc.tcl

# scan ports
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0.0 [get_ports scan_out*]

# functional ports during shift
# the tester drives and strobes every other pin on scan_clk while the chains shift
set functional_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* m_axis_tready reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$scan_edge -max 10.0 $functional_inputs
set_input_delay {*}$scan_edge -min 0.0 $functional_inputs
set functional_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* reg_ack reg_rdata*}]
set_output_delay {*}$scan_edge -max 10.0 $functional_outputs
set_output_delay {*}$scan_edge -min 0.0 $functional_outputs

# resets during shift
# the tester holds every reset high while the chains shift, because a reset would clear them
set_case_analysis 1 [get_ports {core_rst_n out_rst_n reg_rst_n}]
