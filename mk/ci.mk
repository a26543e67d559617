# continuous integration and the project's own checks
CHECK_DIR = build/checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
EARLY_DEF = $(RESULTS_DIR)/5_place.def

.PHONY: ci ci-function ci-model ci-flow ci-early ci-atspeed ci-xprop check-floorplan check-sram-slew

# function: lock, design, bench, coverage and mutants, each in its own output folder
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(CHECK_DIR)/function
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CHECK_DIR)/mutants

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

check-floorplan: $(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/9_eco.def
	@mkdir -p $(CHECK_DIR)
	FLOORPLAN_DEF=$(abspath $(RESULTS_DIR)/2_floorplan.def) PLACED_DEF=$(abspath $(RESULTS_DIR)/9_eco.def) PENDING=$(abspath signoff/pending) \
	    $(OPENROAD) -log $(CHECK_DIR)/floorplan_check.log checks/floorplan_check.tcl

ci-early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

ci-atspeed:
	tests/atspeed/run.sh

ci-xprop:
	tests/xprop/run.sh

ci: ci-function ci-model ci-flow check-floorplan check-sram-slew ci-early ci-equiv ci-atspeed ci-xprop

# whole sign-off: the flow to GDS and views, the sign-off command, then the project's own checks
IDLE_DIR = build/signoff/idle

.PHONY: signoff signoff-own
# the run renews runs/signoff.csv, which the record check compares later runs with; the project's own
# checks run whatever the verdict, and the target then fails if the command did
SIGNOFF_RECORD ?= --record
signoff: gds views
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) || status=$$?; \
	$(MAKE) --no-print-directory signoff-own && exit $$status

signoff-own: clock_report scan_sim check-floorplan check-sram-slew views-check ci-atspeed ci-xprop
	$(PYTHON) checks/flow_check.py $(REPORTS_DIR) signoff/pending
	signoff run $(SIGNOFF_CONFIG) --only power -D power_from=idle_start_ns -D power_to=idle_end_ns --out $(IDLE_DIR)
	$(PYTHON) checks/idle_power.py build/signoff/$(DESIGN)/report.json $(IDLE_DIR)/report.json
