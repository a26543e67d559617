include = "signoff/pnc.limits.toml"
design = "eco/design.json"
patience = 3

# the workload window for power, the load by default and the idle tail with -D
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/eco/synth/pnc.v"
def = "build/eco/results/9_eco.def"
gds = "build/eco/results/pnc.gds"

# the routed layout of release 1.2
# The entry enables of release 1.2 that no gate reads any more are removed (the first six names),
# the rotators get three flops each, and the flops of the three gates of each entry that crossed a
# word boundary after the layout's bit-order split move to a new gate of their word, named as the
# RTL gate of that word. Four flops of rotator 2 move to a nearer leaf net of their branch, for the
# clock-pin slew at tt that the ECO's routing had raised to 150.5 ps.
[frozen]
start = "build/flow/results/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "load_slew52415", "rebuffer60523", "remap69346", "remap69347", "remap69348", "u_out_fifo1._0719_",
    "u_rotator*.wr_word*",
    "u_rotator2.ic_high[0]*", "u_rotator2.ic_high[1]*", "u_rotator2.qs_high[0]*", "u_rotator2.qs_high[1]*",
    "u_out_fifo*.g_entry*.u_entry.u_gate_word*",
    "u_out_fifo*.g_entry*.u_entry.bits[32]*",
    "u_out_fifo*.g_entry*.u_entry.bits[33]*",
    "u_out_fifo*.g_entry*.u_entry.bits[34]*",
    "u_out_fifo*.g_entry*.u_entry.bits[35]*",
    "u_out_fifo*.g_entry*.u_entry.bits[36]*",
    "u_out_fifo*.g_entry*.u_entry.bits[37]*",
    "u_out_fifo*.g_entry*.u_entry.bits[38]*",
    "u_out_fifo*.g_entry*.u_entry.bits[64]*",
    "u_out_fifo*.g_entry*.u_entry.bits[65]*",
    "u_out_fifo*.g_entry*.u_entry.bits[66]*",
    "u_out_fifo*.g_entry*.u_entry.bits[67]*",
    "u_out_fifo*.g_entry*.u_entry.bits[68]*",
    "u_out_fifo*.g_entry*.u_entry.bits[69]*",
    "u_out_fifo*.g_entry*.u_entry.bits[70]*",
    "u_out_fifo*.g_entry*.u_entry.bits[96]*",
    "u_out_fifo*.g_entry*.u_entry.bits[97]*",
    "u_out_fifo*.g_entry*.u_entry.bits[98]*",
    "u_out_fifo*.g_entry*.u_entry.bits[99]*",
    "u_out_fifo*.g_entry*.u_entry.bits[100]*",
    "u_out_fifo*.g_entry*.u_entry.bits[101]*"
]
reason = "release 1.3 stores each word of a FIFO entry as it arrives: the entry's gates take one enable a word, the old entry enables are swept, new flops and gates stand where the change needs them, and four far flops of one leaf net of rotator 2 take a nearer leaf net of the same branch for the clock-pin slew"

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
files = ["build/eco/src/tb/pnc_axis_monitor.sv", "build/eco/src/tb/pnc_reg_monitor.sv", "build/eco/src/tb/pnc_tb.sv"]
plusargs = ["+test=scan_clock"]
timescale = "1ns/1ps"

# the layout's copy of the LEF gives each input an antenna gate area, which the kit's lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer on its own domain's free branch, and the core release is registered once more beside each unit group on the same branch"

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

# cells added to the start layout
[[goal]]
figure = "cells_added"
max = 1000
