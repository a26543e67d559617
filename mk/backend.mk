# stages after placement
# each reads the database of the stage before and writes its own, with a DEF beside it; a stage
# that fails leaves no DEF behind, so the next call runs it again
STAGE_INPUTS = $(FLOW_COMMON) $(SDC) $(MACRO_VIEWS)
MODE_INPUTS = $(SHIFT_SDC) $(CAPTURE_SDC)
BACKEND_COMMON = $(STAGE_INPUTS) flow/timing_report.tcl
PNR_OPTIONS_SCRIPT = tools/pnr_options.tcl
VIEWS_DIR = $(BUILD_DIR)/views
CHECKS_DIR = $(REPORTS_DIR)/checks
SCAN_DIR = $(BUILD_DIR)/scan
PYTHON ?= python3

export PNR_OPTIONS = $(abspath $(PNR_OPTIONS_SCRIPT))
export VIEWS_DIR

.PHONY: stitch cts drivers route finish eco gds views clock_trial clock_report clock_lines scan_sim backend

$(STAMP_DIR)/stitch: $(RESULTS_DIR)/5_place.def $(STAGE_INPUTS) flow/scan_stitch.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/5_1_stitch.def: $(STAMP_DIR)/stitch
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/5_1_stitch.log flow/scan_stitch.tcl || { rm -f $@; exit 1; }

$(RESULTS_DIR)/scan_chains.txt: $(RESULTS_DIR)/5_1_stitch.def
	@test -s $@

$(STAMP_DIR)/cts: $(RESULTS_DIR)/5_1_stitch.def $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) flow/cts.tcl flow/clock_tree.tcl $(MODE_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/6_cts.def: $(STAMP_DIR)/cts
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/6_cts.log flow/cts.tcl || { rm -f $@; exit 1; }

$(STAMP_DIR)/drivers: $(RESULTS_DIR)/6_cts.def $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) flow/sram_drivers.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/6_1_drivers.def: $(STAMP_DIR)/drivers
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/6_1_drivers.log flow/sram_drivers.tcl || { rm -f $@; exit 1; }

$(STAMP_DIR)/route: $(RESULTS_DIR)/6_1_drivers.def $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) flow/route.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/7_route.def: $(STAMP_DIR)/route
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/7_route.log flow/route.tcl || { rm -f $@; exit 1; }

$(STAMP_DIR)/finish: $(RESULTS_DIR)/7_route.def $(BACKEND_COMMON) flow/finish.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/8_final.def: $(STAMP_DIR)/finish
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/8_final.log flow/finish.tcl || { rm -f $@; exit 1; }

# the round's extraction runs in OpenROAD, whose version therefore counts as well
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)

$(STAMP_DIR)/eco: $(RESULTS_DIR)/8_final.def $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) flow/eco.tcl flow/extract.tcl flow/clock_balance.tcl $(MODE_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION) $(EXTRACT_VERSION))

$(RESULTS_DIR)/9_eco.def: $(STAMP_DIR)/eco
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/9_eco.log flow/eco.tcl || { rm -f $@; exit 1; }

$(RESULTS_DIR)/9_eco_netlist.v: $(RESULTS_DIR)/9_eco.def
	@test -s $@

stitch: $(RESULTS_DIR)/5_1_stitch.def
cts: $(RESULTS_DIR)/6_cts.def
drivers: $(RESULTS_DIR)/6_1_drivers.def
route: $(RESULTS_DIR)/7_route.def
finish: $(RESULTS_DIR)/8_final.def
eco: $(RESULTS_DIR)/9_eco.def

# GDS
# the kit's cell layouts and the SRAM's are merged into the routed DEF
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_DIR)/$(SRAM).lef
CELL_GDS = $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

$(STAMP_DIR)/gds: $(RESULTS_DIR)/9_eco.def flow/gds.py $(MACRO_DIR)/$(SRAM).lef FORCE
	$(call update_stamp,$(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null))

$(RESULTS_DIR)/$(DESIGN).gds: $(STAMP_DIR)/gds
	@mkdir -p $(LOG_DIR)
	DESIGN=$(DESIGN) LAYOUT_DEF=$(RESULTS_DIR)/9_eco.def LAYOUT_GDS=$@ LAYOUT_LYT=$(PLATFORM_DIR)/sky130hd.lyt \
	LAYOUT_LEFS="$(LAYOUT_LEFS)" CELL_GDS="$(CELL_GDS)" $(PYTHON) flow/gds.py 2>&1 | tee $(LOG_DIR)/gds.log || { rm -f $@; exit 1; }

gds: $(RESULTS_DIR)/$(DESIGN).gds

# hand-off views
# the layout's GDS, abstract, netlists and parasitics, the constraints of each mode as the timer holds them
# after the tree, and a timing model of each model mode at ss and ff
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEW_MODES = func shift capture
MODEL_MODES = func capture
MODEL_CORNERS = ss ff
VIEW_LAYOUT = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_supplies.v $(VIEWS_DIR)/$(DESIGN)_tt.spef
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) \
    $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
SOURCE_SDC_func = $(SDC)
SOURCE_SDC_shift = $(SHIFT_SDC)
SOURCE_SDC_capture = $(CAPTURE_SDC)
SPEF_CORNER_ss = slow
SPEF_CORNER_ff = fast

export VIEWS_WORK

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# abstract, netlists and typical parasitics
$(STAMP_DIR)/views_layout: $(RESULTS_DIR)/9_eco.def $(MACRO_VIEWS) flow/settings.tcl flow/views.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views_layout
	@mkdir -p $(@D) $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/views_layout.log flow/views.tcl || { rm -f $@; exit 1; }

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_supplies.v $(VIEWS_DIR)/$(DESIGN)_tt.spef: $(VIEWS_DIR)/$(DESIGN).lef
	@test -s $@

# ss and ff parasitics are the ECO round's own extraction
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(RESULTS_DIR)/9_eco.def
	@mkdir -p $(@D)
	cp $(RESULTS_DIR)/9_eco_$(SPEF_CORNER_$*).spef $@

# constraints
# written in one session with every mode, then each exception gets the comment of its source line back
$(STAMP_DIR)/views_sdc: $(RESULTS_DIR)/9_eco.def $(BACKEND_COMMON) $(MODE_INPUTS) flow/views_sdc.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(VIEWS_WORK)/$(DESIGN)_func.written.sdc: $(STAMP_DIR)/views_sdc
	@mkdir -p $(@D) $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/views_sdc.log flow/views_sdc.tcl || { rm -f $@; exit 1; }

$(VIEWS_WORK)/$(DESIGN)_shift.written.sdc $(VIEWS_WORK)/$(DESIGN)_capture.written.sdc $(VIEWS_WORK)/$(DESIGN)_written_timing.txt: \
    $(VIEWS_WORK)/$(DESIGN)_func.written.sdc
	@test -s $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/$(DESIGN)_%.written.sdc flow/sdc_reasons.tcl
	@mkdir -p $(@D)
	tclsh flow/sdc_reasons.tcl $< $(SOURCE_SDC_$*) $@ || { rm -f $@; exit 1; }

# timing models, one session a corner and mode
define model_stamp
$$(STAMP_DIR)/views_model_$(1)_$(2): $$(VIEWS_DIR)/$$(DESIGN)_$(1).sdc $$(VIEWS_DIR)/$$(DESIGN)_$(2).spef \
    $$(RESULTS_DIR)/9_eco.def $$(MACRO_VIEWS) flow/settings.tcl flow/views_model.tcl FORCE
	$$(call update_stamp,$$(PNR_VERSION))
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call model_stamp,$(mode),$(corner)))))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(STAMP_DIR)/views_model_%
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PNR_RUN) -log $(LOG_DIR)/views_model_$*.log flow/views_model.tcl || { rm -f $@; exit 1; }

.PRECIOUS: $(STAMP_DIR)/views_model_% $(VIEWS_WORK)/$(DESIGN)_%.written.sdc

views: $(VIEW_FILES)

# checks of the views against the layout that made them
# the abstract against the GDS, each mode's constraints read back alone, and each model against the routed
# design timed through the same ports
VIEW_CHECK_DIR = $(REPORTS_DIR)/views
# a port's slack through the model may differ from the routed design's by table interpolation alone
VIEW_TOLERANCE = 0.010
VIEW_CHECKS = $(VIEW_CHECK_DIR)/pins.pass $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_DIR)/constraints_$(mode).pass) \
    $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEW_CHECK_DIR)/model_$(mode)_$(corner).pass))

.PHONY: views-check
$(VIEW_CHECK_DIR)/pins.pass: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).gds checks/view_pins.py
	@mkdir -p $(@D)
	$(PYTHON) checks/view_pins.py $(DESIGN) $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_CHECK_DIR)/pins.txt
	@touch $@

$(VIEW_CHECK_DIR)/constraints_%.pass: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN)_ss.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef \
    $(VIEWS_WORK)/$(DESIGN)_%.written.sdc $(VIEWS_WORK)/$(DESIGN)_written_timing.txt $(SDC) $(MODE_INPUTS) $(FLOW_COMMON) $(MACRO_VIEWS) \
    checks/view_constraints.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_MODE=$* VIEW_REPORT=$(VIEW_CHECK_DIR)/constraints_$*.txt \
	    $(PNR_RUN) -log $(LOG_DIR)/views_check_constraints_$*.log checks/view_constraints.tcl
	@touch $@

$(VIEW_CHECK_DIR)/layout_%.txt: $(STAMP_DIR)/views_model_% checks/view_timing.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_SIDE=layout VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_TABLE=$@.new \
	    $(PNR_RUN) -log $(LOG_DIR)/views_check_layout_$*.log checks/view_timing.tcl
	mv $@.new $@

$(VIEW_CHECK_DIR)/model_%.pass: $(VIEW_CHECK_DIR)/layout_%.txt $(VIEWS_DIR)/$(DESIGN)_%.lib
	VIEW_SIDE=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_TABLE=$< \
	    VIEW_TOLERANCE=$(VIEW_TOLERANCE) VIEW_REPORT=$(VIEW_CHECK_DIR)/model_$*.txt \
	    $(PNR_RUN) -log $(LOG_DIR)/views_check_model_$*.log checks/view_timing.tcl
	@touch $@

.PRECIOUS: $(VIEW_CHECK_DIR)/layout_%.txt

views-check: $(VIEW_CHECKS)

# clock insertion and skew
# the trial reads the tree on estimated wires, the report the finished layout extracted at each corner
CLOCK_CORNERS = ss tt ff
CLOCK_MODES = func shift
MODE_SDC_func = constraints/func.sdc constraints/electrical.sdc constraints/ports.sdc constraints/crossings.sdc
MODE_SDC_shift = constraints/shift.sdc constraints/electrical.sdc constraints/scan.sdc
CLOCK_INPUTS = checks/clock_report.tcl flow/settings.tcl $(MODE_SDC_func) $(MODE_SDC_shift)
clock_mode = $(word 1,$(subst _, ,$(1)))
clock_corner = $(word 2,$(subst _, ,$(1)))

define clock_check
	@mkdir -p $(CHECKS_DIR) $(LOG_DIR)
	LAYOUT_DB=$(RESULTS_DIR)/$(2).odb PARASITICS=$(3) CLOCK_CORNER=$(call clock_corner,$*) \
	CLOCK_SDC="$(MODE_SDC_$(call clock_mode,$*))" CLOCK_REPORT=$(CHECKS_DIR)/$(1)_$*.txt PENDING=signoff/pending \
	$(PNR_RUN) -log $(LOG_DIR)/$(1)_$*.log checks/clock_report.tcl
	@touch $@
endef

$(STAMP_DIR)/clock_trial_%: $(RESULTS_DIR)/6_cts.def $(CLOCK_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION))

$(CHECKS_DIR)/clock_trial_%.pass: $(STAMP_DIR)/clock_trial_%
	$(call clock_check,clock_trial,6_cts,placement)

$(STAMP_DIR)/clock_%: $(RESULTS_DIR)/9_eco.def $(CLOCK_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION))

$(CHECKS_DIR)/clock_%.pass: $(STAMP_DIR)/clock_%
	$(call clock_check,clock,9_eco,extract)

# the stamps of pattern rules would count as intermediate files and be deleted
.PRECIOUS: $(STAMP_DIR)/clock_% $(STAMP_DIR)/clock_trial_%

# worst clock-gating checks at the leaf gates' enables, setup at ss and hold at ff in func and capture,
# on the flow's own extraction of the finished layout
.PHONY: gate-timing
gate-timing: $(RESULTS_DIR)/9_eco.def
	@mkdir -p $(CHECKS_DIR) $(LOG_DIR)
	GATE_REPORT=$(CHECKS_DIR)/gate_timing.txt $(PNR_RUN) -log $(LOG_DIR)/gate_timing.log checks/gate_timing.tcl

# half-cycle macro reads: setup at ss and hold at ff from each macro's read data to its capture flops
# in func and capture, and the skew between the macro's clock pin and those flops
.PHONY: macro-read
macro-read: $(RESULTS_DIR)/9_eco.def $(SDC) $(CAPTURE_SDC) $(MACRO_VIEWS)
	@mkdir -p $(CHECKS_DIR) $(LOG_DIR)
	MACRO_READ_REPORT=$(CHECKS_DIR)/macro_read.txt $(PNR_RUN) -log $(LOG_DIR)/macro_read.log checks/macro_read.tcl

# standard cells whose outputs drive nothing but antenna diodes, by cell type, in the routed netlist
.PHONY: dead-cells
DEAD_NETLIST = $(RESULTS_DIR)/9_eco_netlist.v
DEAD_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
dead-cells: $(DEAD_NETLIST) checks/dead_cells.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) checks/dead_cells.py $(DEAD_NETLIST) --lef $(DEAD_LEFS) --report $(CHECKS_DIR)/dead_cells.txt

clock_trial: $(foreach mode,$(CLOCK_MODES),$(CHECKS_DIR)/clock_trial_$(mode)_ss.pass)
clock_report: $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_DIR)/clock_$(mode)_$(corner).pass))

# clock lines
# straight repeated lines of the large clock cells on the tree stage's database with the design
# removed, and the wire of the routed tree for comparison; the tree stage and the ECO round must
# have run first, since their databases have no rule of their own
$(REPORTS_DIR)/clock_wire.txt: $(RESULTS_DIR)/9_eco.odb $(MACRO_VIEWS) $(FLOW_COMMON) flow/clock_wire.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/clock_wire.log flow/clock_wire.tcl || { rm -f $@; exit 1; }

$(REPORTS_DIR)/clock_lines.txt: $(RESULTS_DIR)/6_cts.odb $(REPORTS_DIR)/clock_wire.txt $(MACRO_VIEWS) $(FLOW_COMMON) flow/clock_lines.tcl
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/clock_lines.log flow/clock_lines.tcl || { rm -f $@; exit 1; }

clock_lines: $(REPORTS_DIR)/clock_lines.txt

# scan shift simulation
# the simulator runs the routed netlist on the kit's functional cell models, with a unit delay on
# every register so that a zero-delay clock tree cannot race the data
SCAN_NETLIST = $(RESULTS_DIR)/9_eco_netlist.v
SCAN_ORDER = $(RESULTS_DIR)/scan_chains.txt

$(SCAN_DIR)/scan_chains.vh: $(SCAN_ORDER) tests/scan/chain_lengths.awk
	@mkdir -p $(@D)
	awk -f tests/scan/chain_lengths.awk $< > $@

# the kit's SRAM model prints every access, which a shift does thousands of times
$(SCAN_DIR)/$(SRAM).v: $(KIT)/sky130_sram_macros/verilog/$(SRAM).v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

$(SCAN_DIR)/scan_shift.f: $(SCAN_DIR)/scan_chains.vh $(SCAN_DIR)/$(SRAM).v $(SCAN_NETLIST) tests/scan/tb_scan_shift.sv
	@mkdir -p $(@D)
	{ echo '-DFUNCTIONAL'; echo '-DUNIT_DELAY=#1'; echo '+incdir+$(abspath $(SCAN_DIR))'; \
	  echo '$(KIT)/sky130_fd_sc_hd/verilog/primitives.v'; echo '$(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v'; \
	  echo '$(abspath $(SCAN_DIR))/$(SRAM).v'; echo '$(abspath $(SCAN_NETLIST))'; \
	  echo '$(abspath tests/scan/tb_scan_shift.sv)'; } > $@

$(SCAN_DIR)/scan_shift.pass: $(SCAN_DIR)/scan_shift.f
	$(MAKE) --no-print-directory -f tools/sim.mk sim_netlist SIM_TOP=tb_scan_shift SIM_FILES=$< SIM_LOG=$(SCAN_DIR)/scan_shift.log
	@grep -q '^scan shift: passed' $(SCAN_DIR)/scan_shift.log
	@touch $@

scan_sim: $(SCAN_DIR)/scan_shift.pass

backend: gds views clock_report scan_sim
