source /opt/signoff/sdc.tcl

# sample lanes
set core_edge [at_mean_arrival core_clk]
set samples [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$core_edge -max 4.1 $samples
set_input_delay {*}$core_edge -min 0.0 $samples

# output stream
set out_edge [at_mean_arrival out_clk]
set_input_delay {*}$out_edge -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$out_edge -min 0.0 [get_ports m_axis_tready]
set stream [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_output_delay {*}$out_edge -max 4.5 $stream
set_output_delay {*}$out_edge -min 0.0 $stream

# register port
# the mode file names the register file's clock, reg_clk in func and scan_clk in capture
set register_edge [at_mean_arrival $register_clock]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max 20.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -max 20.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# scan pins
# the chains stand still outside shift and the tester holds scan_in, so the scan pins get a short budget
# on core_clk that bounds every path to and from them, the longest being from the south edge to the east;
# the stitch ends every chain on a core_clk flop, so each scan output is timed on its own clock
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_edge -max 2.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_edge -max 2.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs
