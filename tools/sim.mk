# Simulator for the testbenches. A caller gives SIM_TOP, SIM_FILES (a file
# list, paths from the repository root), SIM_LOG and optionally SIM_SEED.
SIM = poppy
SIM_FLAGS = --timescale 1ns/1ps
SIM_SEED = 1

.PHONY: sim
sim:
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim $(SIM_FLAGS) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) > $(SIM_LOG) 2>&1

# Top-level testbench, on the RTL with the kit's cell and SRAM models. Every
# run of the bench in design.json is listed in BENCH_RUNS; a run passes when
# the simulator exits with 0 and the last line of its log is BENCH PASS.
# bench uses the simulator above, bench-verilator the one that sign-off uses.
BENCH_TOP = pnc_tb
BENCH_DIR = build/bench
BENCH_SOURCES = tb/pnc_axis_monitor.sv tb/pnc_reg_monitor.sv tb/pnc_tb.sv
BENCH_RUNS = workload profiles separate modulation lane3 settings tready_ok tready_over registers resets out_resets shift
BENCH_PLUSARGS = +period_ns=9.091
BENCH_SIM_FLAGS = $(SIM_FLAGS) --threads 4 --build-threads 4
BENCH_KIT = $(PDK_ROOT)/sky130A/libs.ref
BENCH_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
BENCH_MODELS = $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(BENCH_DIR)/$(BENCH_SRAM).v
VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

# the kit's SRAM model prints every access; a quiet copy keeps the logs short
$(BENCH_DIR)/$(BENCH_SRAM).v: $(BENCH_KIT)/sky130_sram_macros/verilog/$(BENCH_SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(BENCH_DIR)/bench.f: rtl/files.f $(BENCH_DIR)/$(BENCH_SRAM).v
	@mkdir -p $(@D)
	{ printf '%s\n' $(BENCH_SOURCES) +incdir+rtl +define+FUNCTIONAL +define+UNIT_DELAY=; \
	  cat rtl/files.f; printf '%s\n' $(BENCH_MODELS); } > $@

.PHONY: bench bench-verilator
bench: $(BENCH_DIR)/bench.f
	@fail=0; for run in $(BENCH_RUNS); do \
	  status=0; $(SIM) sim $(BENCH_SIM_FLAGS) -f $< --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$$run $(BENCH_PLUSARGS) \
	    > $(BENCH_DIR)/$$run.log 2> $(BENCH_DIR)/$$run.warnings || status=$$?; \
	  last=$$(tail -n 1 $(BENCH_DIR)/$$run.log); echo "$$run: $$last, exit $$status"; \
	  [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || fail=1; \
	done; exit $$fail

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_DIR)/bench.f $(BENCH_SOURCES) $(shell cat rtl/files.f 2>/dev/null)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o $(BENCH_TOP) -f $<

bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@fail=0; for run in $(BENCH_RUNS); do \
	  status=0; $< +test=$$run $(BENCH_PLUSARGS) > $(BENCH_DIR)/$$run.verilator.log 2>&1 || status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.verilator.log | tail -n 1); echo "$$run: $$last, exit $$status"; \
	  [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || fail=1; \
	done; exit $$fail

# Netlist runs cap the simulator's threads, because they run beside layout jobs.
SIM_NETLIST_FLAGS = $(SIM_FLAGS) --threads 4

.PHONY: sim_netlist
sim_netlist:
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim $(SIM_NETLIST_FLAGS) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS) > $(SIM_LOG) 2>&1

# At-speed run through the clock controllers, two threads a run, so that both
# corners fit four threads
SIM_ARGS =
SIM_SDF_FLAGS = $(SIM_FLAGS) --threads 2 +no_notifier -sdf_port_wires
SIM_SDF_DELAYS = max

.PHONY: sim_reference sim_sdf

# The RTL reference drops the design's assertions, which a random scan load
# breaks on purpose, and starts its registers at 0. A register that synthesis
# removes because it feeds only unused bits (u_extractor3.dot_low[6:0]) is
# never loaded by a scan pattern, and its unknown would make every RTL sum that
# it enters unknown.
sim_reference:
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim $(SIM_FLAGS) --no-assert --x-initial 0 -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS) > $(SIM_LOG) 2>&1

# The netlist run annotates one set of values of the SDF (SIM_SDF_DELAYS, min
# or max) on SIM_SDF_SCOPE, the wires to its output ports included. It fails
# unless every cell, arc and timing check of the file is annotated and every
# wire is found. The simulator leaves a few wires of under 1 ps to output
# ports unapplied, and its [sdf] line gives the count. Timing checks are
# reported without turning into unknowns, and SIM_TIMING_REPORT lists each
# violation as time in ps, instance and check.
sim_sdf:
	@mkdir -p $(dir $(SIM_LOG))
	@rm -f $(SIM_TIMING_REPORT) $(SIM_TIMING_REPORT).raw
	@status=0; \
	$(SIM) sim $(SIM_SDF_FLAGS) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    -sdf $(SIM_SDF_DELAYS):$(SIM_SDF_SCOPE)=$(SIM_SDF) -tchk_report $(SIM_TIMING_REPORT).raw $(SIM_ARGS) > $(SIM_LOG) 2>&1 || status=$$?; \
	grep -Eq '^\[sdf\] .*cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\); IOPATH ([0-9]+) \(\2 applied\); INTERCONNECT/PORT [0-9]+ \([0-9]+ applied, 0 unresolved\); TIMINGCHECK ([0-9]+) \(\3 applied\);.* skipped constructs 0; parse errors 0' $(SIM_LOG) \
	    || { echo "sim_sdf: $(SIM_SDF) is not fully annotated"; status=1; }; \
	if [ -f $(SIM_TIMING_REPORT).raw ]; then awk 'NR > 1 { print $$1, $$2, $$4 }' $(SIM_TIMING_REPORT).raw > $(SIM_TIMING_REPORT); \
	else echo "sim_sdf: no timing check report"; status=1; fi; \
	exit $$status


# Activity for power: the run writes SAIF of the nets in SIM_ACTIVITY_SCOPE from SIM_ACTIVITY_FROM
# on and is stopped at SIM_ACTIVITY_TO (both in ps). A stopped run exits with 1, so the exit status
# is not used. The status file must show that the run ended exactly at SIM_ACTIVITY_TO, by the stop
# or by the bench's own finish, and the log must hold no failure.
.PHONY: sim_activity
sim_activity:
	@mkdir -p $(dir $(SIM_LOG))
	$(SIM) sim $(SIM_NETLIST_FLAGS) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_PLUSARGS) \
	    --activity $(SIM_ACTIVITY) --activity-scope $(SIM_ACTIVITY_SCOPE) --activity-from $(SIM_ACTIVITY_FROM) \
	    -timeout $(SIM_ACTIVITY_TO) --status $(SIM_LOG).status --status-ended > $(SIM_LOG) 2>&1; \
	grep -qxE '(timeout|finish) $(SIM_ACTIVITY_TO)' $(SIM_LOG).status && ! grep -q '^BENCH FAIL' $(SIM_LOG)
