include = "signoff/pnc.limits.toml"
design = "eco/design14.json"
patience = 3

# the workload window for power, the load by default and the idle tail with -D
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/r14/synth/pnc.v"
def = "build/r14/results/9_eco.def"
gds = "build/r14/results/pnc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/electrical.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/electrical.sdc", "constraints/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/electrical.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# the tester drives and strobes the functional pins on scan_clk while the chains shift
[[timing.port]]
name = ["smp*", "m_axis_tready", "reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# the chains stand still outside shift, and the scan pins get a short budget on core_clk there
[[timing.port]]
name = ["scan_in"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "capture"]
output_ns = [0.0, 2.0]

# every clock domain on scan_clk with scan_en high, which only the RTL can run, because a netlist then shifts its chains
[[extra_bench]]
top = "pnc_tb"
files = ["build/eco14/src/tb/pnc_axis_monitor.sv", "build/eco14/src/tb/pnc_reg_monitor.sv", "build/eco14/src/tb/pnc_tb.sv"]
plusargs = ["+test=scan_clock"]
timescale = "1ns/1ps"

# the layout's copy of the LEF gives each input an antenna gate area, which the kit's lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/r14/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own domain's free branch, the core release is registered once more beside each unit group on the same branch, and core_rst_n is also released on the register clock for the status copy"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "out_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronizers so that the tester drives the resets directly, holding them high while the chains shift and moving them only while every clock is stopped"

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.set_req", "u_regs.status_req"]
reason = "four-phase requests from the register clock into the core's free branch"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.set_have", "u_regs.set_req_d", "u_regs.status_req_d"]
reason = "acknowledges from the core's free branch back to the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.set_hold", "u_regs.status_hold"]
reason = "each word is loaded before its request rises and held until the acknowledge returns, and the far side takes it on the rising edge of the synchronized request"

# output fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo*.wr_gray", "u_out_fifo*.rd_gray"]
reason = "Gray pointers, in which one bit changes per write or read (the third flop after each synchronizer only waits for the reset level)"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo*.wr_req", "u_out_fifo*.rd_up", "u_out_fifo*.rd_ack"]
reason = "levels of the flush handshake between the write and read sides"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo*.g_entry*.u_entry.bits"]
reason = "entries written on clk_rot are read on the out side only once the synchronized write pointer has passed them, and are not rewritten until the read pointer returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo*.rd_delivered_gray"]
reason = "Gray count of the member entries taken at the port, one bit changing per beat; out_rst_n does not clear it, and the flush clears it only after the write side has stopped and read it"

# scan outputs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide, so the byte offset in the two low address bits is ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain passes from one clock branch to the next"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's model gives read data 3 ns after the falling edge and marks it unknown 1 ns after the rising edge, and those delays are its function"

