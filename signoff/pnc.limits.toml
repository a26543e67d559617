kind = "block"
kit = "sky130hd"
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "capture"]
period_ns = 9.091
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["smp*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func", "capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"]
modes = ["func", "capture"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["func", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 10300000
