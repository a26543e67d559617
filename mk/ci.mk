# continuous integration and the project's own checks
CHECK_DIR = build/checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
EARLY_DEF = $(RESULTS_DIR)/5_place.def

.PHONY: ci ci-layout ci-function ci-bench ci-model ci-flow ci-early ci-fold ci-atspeed ci-xprop check-floorplan check-sram-slew atspeed-netlist

# function: lock, design, bench, coverage and mutants, each in its own output folder
# the base RTL and the patched copy of release 1.4, whose new runs are also seen to fail on the
# release before
ci-function: eco14-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CHECK_DIR)/function
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CHECK_DIR)/mutants
	signoff run $(R14_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_DIR)/r14_function
	$(MAKE) --no-print-directory eco14-entry-bench
	$(MAKE) --no-print-directory eco14-detect

# every run of design.json once more in the simulator, from unknown values, because sign-off runs them in Verilator
ci-bench:
	$(MAKE) --no-print-directory -f tools/sim.mk bench

ci-model:
	$(PYTHON) model/check_model.py

# the flow at full size through detailed routing, the ECO round and the GDS
ci-flow: gds picture
	$(PYTHON) checks/flow_check.py $(REPORTS_DIR) signoff/pending

# slew at every switching SRAM address pin, against the macro's own 0.04 ns
check-sram-slew: $(RESULTS_DIR)/9_eco.def
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DB=$(RESULTS_DIR)/9_eco.odb PARASITICS_SLOW=$(RESULTS_DIR)/9_eco_slow.spef SDC_FILE=$(SDC) \
	    SLEW_REPORT=$(CHECK_DIR)/sram_pin_slew.txt PENDING=signoff/pending \
	    $(PNR_RUN) -log $(CHECK_DIR)/sram_pin_slew.log checks/sram_pin_slew.tcl

check-floorplan: $(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/4_scan.def $(RESULTS_DIR)/9_eco.def
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_DEF=$(abspath $(RESULTS_DIR)/2_floorplan.def) SCAN_DEF=$(abspath $(RESULTS_DIR)/4_scan.def) PLACED_DEF=$(abspath $(RESULTS_DIR)/9_eco.def) PENDING=$(abspath signoff/pending) \
	    $(OPENROAD) -log $(CHECK_DIR)/floorplan_check.log checks/floorplan_check.tcl

ci-early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

ci-atspeed:
	tests/atspeed/run.sh

# at-speed simulation on the routed netlist, with the routed layout's delays at ss and ff
# Both runs load the same scan patterns: the RTL reference deposits each load by name and records
# what every flop captures, and the netlist shifts the loads in, captures with the SDF of one corner
# and compares each unloaded bit with that record.
ATSPEED_DIR = build/atspeed/netlist
ATSPEED_DATA = $(ATSPEED_DIR)/data
ATSPEED_CORNERS = ss ff
# the late delays of the slow corner and the early ones of the fast corner
ATSPEED_DELAYS_ss = max
ATSPEED_DELAYS_ff = min
ATSPEED_PATTERNS = 8
# pin directions for tracing each flop's data cone
ATSPEED_LIBERTY = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
ATSPEED_TB = tests/atspeed/clock_watch.sv tests/atspeed/tb_atspeed_netlist.sv

# SDF of one corner a session, from the routed database and the wires extracted at that corner
$(STAMP_DIR)/sdf_%: $(RESULTS_DIR)/9_eco.def $(MACRO_DIR)/$(SRAM).lib flow/sdf.tcl flow/settings.tcl constraints/electrical.sdc FORCE
	$(call update_stamp,$(PNR_VERSION) $(SDF_OPTIONS))

$(RESULTS_DIR)/9_eco_%.sdf: $(STAMP_DIR)/sdf_%
	@mkdir -p $(LOG_DIR)
	SDF_CORNER=$* SDF_STAGE=9_eco SDF_FILE=$@ SDF_OPTIONS='$(SDF_OPTIONS)' $(PNR_RUN) -log $(LOG_DIR)/sdf_$*.log flow/sdf.tcl || { rm -f $@; exit 1; }

.PRECIOUS: $(STAMP_DIR)/sdf_% $(RESULTS_DIR)/9_eco_%.sdf

$(STAMP_DIR)/atspeed_data: $(SCAN_ORDER) $(SCAN_NETLIST) tests/atspeed/netlist_patterns.py FORCE
	$(call update_stamp,$(ATSPEED_PATTERNS))

$(ATSPEED_DATA)/flops.txt: $(STAMP_DIR)/atspeed_data
	@mkdir -p $(ATSPEED_DATA)
	$(PYTHON) tests/atspeed/netlist_patterns.py --chains $(SCAN_ORDER) --netlist $(SCAN_NETLIST) --liberty $(ATSPEED_LIBERTY) \
	    --patterns $(ATSPEED_PATTERNS) --out $(ATSPEED_DATA) | tee $(ATSPEED_DIR)/patterns.txt

$(ATSPEED_DIR)/$(SRAM).v: $(KIT)/sky130_sram_macros/verilog/$(SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(ATSPEED_DIR)/reference.f: $(RTL_LIST) $(ATSPEED_DIR)/$(SRAM).v
	@mkdir -p $(@D)
	{ echo '+incdir+$(ATSPEED_DATA)'; echo '+incdir+$(patsubst %/,%,$(dir $(RTL_LIST)))'; echo '+define+RTL_REFERENCE'; echo tests/atspeed/cell_models.v; \
	  echo '$(ATSPEED_DIR)/$(SRAM).v'; printf '%s\n' $(RTL_FILES); printf '%s\n' $(ATSPEED_TB); } > $@

$(ATSPEED_DIR)/netlist.f: $(ATSPEED_DIR)/$(SRAM).v
	@mkdir -p $(@D)
	{ echo '+incdir+$(ATSPEED_DATA)'; echo '$(KIT)/sky130_fd_sc_hd/verilog/primitives.v'; echo '$(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v'; \
	  echo '$(ATSPEED_DIR)/$(SRAM).v'; echo '$(SCAN_NETLIST)'; printf '%s\n' $(ATSPEED_TB); } > $@

# the reference is the RTL run of the same stimulus, with the same checks of every branch clock
$(ATSPEED_DIR)/reference.mem: $(ATSPEED_DIR)/reference.f $(ATSPEED_DATA)/flops.txt $(RTL_FILES) $(ATSPEED_TB) tests/atspeed/cell_models.v tools/sim.mk
	rm -f $@
	$(MAKE) --no-print-directory -f tools/sim.mk sim_reference SIM_TOP=tb_atspeed_netlist SIM_FILES=$< \
	    SIM_LOG=$(ATSPEED_DIR)/reference.log SIM_ARGS='+data=$(ATSPEED_DATA) +expect=$@' || { tail -n 20 $(ATSPEED_DIR)/reference.log; exit 1; }
	@tail -n 2 $(ATSPEED_DIR)/reference.log
	@grep -qx 'ATSPEED PASS' $(ATSPEED_DIR)/reference.log && test -s $@

$(ATSPEED_DIR)/%.pass: $(RESULTS_DIR)/9_eco_%.sdf $(ATSPEED_DIR)/netlist.f $(ATSPEED_DIR)/reference.mem tests/atspeed/timing_checks.py tools/sim.mk
	@rm -f $@
	$(MAKE) --no-print-directory -f tools/sim.mk sim_sdf SIM_TOP=tb_atspeed_netlist SIM_FILES=$(ATSPEED_DIR)/netlist.f \
	    SIM_SDF=$< SIM_SDF_DELAYS=$(ATSPEED_DELAYS_$*) SIM_SDF_SCOPE=tb_atspeed_netlist.dut SIM_LOG=$(ATSPEED_DIR)/$*.log SIM_TIMING_REPORT=$(ATSPEED_DIR)/$*_violations.txt \
	    SIM_ARGS='+data=$(ATSPEED_DATA) +expect=$(ATSPEED_DIR)/reference.mem'; status=$$?; \
	grep -E '^(\[sdf\]|ERROR|ATSPEED|captured|patterns)' $(ATSPEED_DIR)/$*.log | tail -n 12; \
	$(PYTHON) tests/atspeed/timing_checks.py $(ATSPEED_DIR)/$*_violations.txt $(ATSPEED_DATA)/crossings.txt $(ATSPEED_DIR)/$*.log || status=1; \
	grep -qx 'ATSPEED PASS' $(ATSPEED_DIR)/$*.log || status=1; \
	[ $$status -eq 0 ] && touch $@

atspeed-netlist: $(foreach corner,$(ATSPEED_CORNERS),$(ATSPEED_DIR)/$(corner).pass)

ci-xprop:
	tests/xprop/run.sh

# the function checks touch no layout file, so they run beside the layout and its checks; their
# log follows the layout's, and the target fails if either part did
# Both parts read the patched copy of the sources, which is made first, since two makes that write its
# stamp at once collide.
ci:
	@mkdir -p build
	$(MAKE) --no-print-directory eco14-src
	$(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory r14-ci-layout || status=$$?; \
	wait $$function || status=1; \
	cat build/ci-function.log; exit $$status

ci-layout: ci-bench ci-model ci-flow check-floorplan check-sram-slew ci-early ci-fold ci-equiv ci-atspeed ci-xprop

# leaf gate copies
# the layout splits each leaf gate of the RTL into copies; the equivalence check takes the netlist
# with every copy folded back onto its gate, once the copy's clock, enable and test enable are seen
# to reach the same sources as the gate's, and the fold itself is tried on small netlists
EQUIV_CI_NETLIST = $(RESULTS_DIR)/9_eco_folded.v

$(RESULTS_DIR)/9_eco_folded.v: $(RESULTS_DIR)/9_eco_netlist.v checks/fold_leaf_gates.py
	$(PYTHON) checks/fold_leaf_gates.py $< $@ --report $(REPORTS_DIR)/leaf_gate_fold.txt || { rm -f $@; exit 1; }

ci-fold:
	tests/fold/run.sh

# idle power
# sign-off gives the power of each window of the workload, and the layout's own analysis splits the
# clock trees at the branch gates on the activity of the same windows, simulated on the routed
# netlist, and each step runs even after a failure so that the report names all that is missing
POWER_DIR = $(CHECK_DIR)/idle_power
POWER_WINDOWS = load idle
POWER_NETLIST = $(RESULTS_DIR)/9_eco_netlist.v
POWER_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_TOP=pnc_tb SIM_FILES=$(POWER_DIR)/workload.f \
	SIM_PLUSARGS='+test=workload +period_ns=9.091'
POWER_BENCH = tb/pnc_axis_monitor.sv tb/pnc_reg_monitor.sv tb/pnc_tb.sv
# the report names the layout by its commit, or by the run table's name where one is given
POWER_RUN ?= of commit $(shell git rev-parse --short HEAD)
power_figure = $$(awk -v name=$(1) '$$1 == "FIGURE" && $$2 == name { printf "%.0f", $$3 * 1000 }' $(POWER_DIR)/workload.log)

.PHONY: idle-power
idle-power: $(RESULTS_DIR)/9_eco.def $(SCAN_DIR)/$(SRAM).v
	rm -rf $(POWER_DIR) $(CHECK_DIR)/idle_power.rst
	@mkdir -p $(POWER_DIR)
	{ echo '-DFUNCTIONAL'; echo '-DUNIT_DELAY=#1'; \
	  echo '$(KIT)/sky130_fd_sc_hd/verilog/primitives.v'; echo '$(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v'; \
	  echo '$(abspath $(SCAN_DIR))/$(SRAM).v'; echo '$(abspath $(POWER_NETLIST))'; \
	  printf '%s\n' $(POWER_BENCH); } > $(POWER_DIR)/workload.f
	status=0; \
	$(POWER_SIM) sim_netlist SIM_LOG=$(POWER_DIR)/workload.log || status=1; \
	for window in $(POWER_WINDOWS); do \
	  $(POWER_SIM) sim_activity SIM_LOG=$(POWER_DIR)/$$window.log SIM_ACTIVITY=$(POWER_DIR)/$$window.saif SIM_ACTIVITY_SCOPE=pnc_tb.dut \
	    SIM_ACTIVITY_FROM=$(call power_figure,$${window}_start_ns) SIM_ACTIVITY_TO=$(call power_figure,$${window}_end_ns) || status=1; \
	  signoff run $(SIGNOFF_CONFIG) --only power -D power_from=$${window}_start_ns -D power_to=$${window}_end_ns \
	    --out $(POWER_DIR)/signoff_$$window > $(POWER_DIR)/signoff_$$window.log 2>&1 || status=1; \
	done; \
	LAYOUT_DB=$(RESULTS_DIR)/9_eco.odb POWER_SDC="$(MODE_SDC_func)" ACTIVITY_SCOPE=pnc_tb/dut \
	POWER_ACTIVITY="$(foreach window,$(POWER_WINDOWS),$(window) $(POWER_DIR)/$(window).saif)" POWER_REPORT=$(POWER_DIR)/clock_power.txt \
	    $(PNR_RUN) -log $(POWER_DIR)/clock_power.log checks/clock_power.tcl > /dev/null || status=1; \
	$(PYTHON) checks/idle_power.py --workload $(POWER_DIR)/workload.log --load $(POWER_DIR)/signoff_load/report.json \
	    --idle $(POWER_DIR)/signoff_idle/report.json --clocks $(POWER_DIR)/clock_power.txt --run '$(POWER_RUN)' \
	    --output $(CHECK_DIR)/idle_power.rst || status=1; \
	exit $$status

# whole sign-off: release 1.4's layout from its synthesis, the GDS and views, the sign-off command, then
# the project's own checks (mk/release14.mk)
.PHONY: signoff signoff-own
# the run renews runs/signoff.csv, which the record check compares later runs with; the project's own
# checks run whatever the verdict, and the target then fails if the command did
SIGNOFF_RECORD ?= --record
signoff:
	$(MAKE) --no-print-directory r14-signoff

signoff-own: clock_report scan_sim check-floorplan check-sram-slew views-check ci-atspeed atspeed-netlist ci-xprop idle-power ci-fold ci-equiv gate-timing \
    macro-read dead-cells
	$(PYTHON) checks/flow_check.py $(REPORTS_DIR) signoff/pending

# power by unit and kind on the load window, and the saving of leaf clock gates per register group
# from the enable duty of an RTL run of the same workload and window
SPLIT_DIR = $(CHECK_DIR)/power_split
SPLIT_DB ?= $(RESULTS_DIR)/9_eco.odb
SPLIT_ACTIVITY ?= $(POWER_DIR)/load.saif
SPLIT_WORKLOAD ?= $(POWER_DIR)/workload.log
SPLIT_BENCH = build/bench/bench.f
split_figure = $$(awk -v name=$(1) '$$1 == "FIGURE" && $$2 == name { printf "%.0f", $$3 * 1000 }' $(SPLIT_WORKLOAD))

.PHONY: power-split
power-split:
	@mkdir -p $(SPLIT_DIR)
	LAYOUT_DB=$(SPLIT_DB) POWER_SDC="$(MODE_SDC_func)" POWER_ACTIVITY=$(SPLIT_ACTIVITY) ACTIVITY_SCOPE=pnc_tb/dut \
	SPLIT_REPORT=$(SPLIT_DIR)/split.txt REGISTER_REPORT=$(SPLIT_DIR)/registers.txt \
	    $(PNR_RUN) -log $(SPLIT_DIR)/split.log checks/power_split.tcl
	grep -q '^written ' $(SPLIT_DIR)/split.log
	$(MAKE) --no-print-directory -f tools/sim.mk $(SPLIT_BENCH)
	start=$(call split_figure,load_start_ns); end=$(call split_figure,load_end_ns); \
	test -n "$$start" && test -n "$$end" || { echo "no load window in $(SPLIT_WORKLOAD)"; exit 1; }; \
	$(MAKE) --no-print-directory -f tools/sim.mk sim_activity SIM_TOP=pnc_tb SIM_FILES=$(SPLIT_BENCH) \
	    SIM_PLUSARGS='+test=workload +period_ns=9.091' SIM_LOG=$(SPLIT_DIR)/rtl_load.log SIM_ACTIVITY=$(SPLIT_DIR)/rtl_load.saif \
	    SIM_ACTIVITY_SCOPE=pnc_tb.dut SIM_ACTIVITY_FROM=$$start SIM_ACTIVITY_TO=$$end
	$(PYTHON) checks/gating_estimate.py --registers $(SPLIT_DIR)/registers.txt --activity $(SPLIT_DIR)/rtl_load.saif \
	    --liberty $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --output $(SPLIT_DIR)/gating.txt
