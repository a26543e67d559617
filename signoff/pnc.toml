include = "signoff/pnc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pnc.v"
def = "build/layout/final.def"
gds = "build/layout/pnc.gds"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
