DESIGN = pnc
BUILD_DIR = build/flow
RTL_LIST = rtl/files.f
# the func mode: its clocks and case analysis, port budgets, crossings and electrical rules, read as one file
SDC_FILES = constraints/func.sdc constraints/electrical.sdc constraints/ports.sdc constraints/crossings.sdc
# the test modes, which the layout repairs beside func once the tree is built
SHIFT_SDC_FILES = constraints/shift.sdc constraints/electrical.sdc constraints/scan.sdc
CAPTURE_SDC_FILES = constraints/capture.sdc constraints/electrical.sdc constraints/ports.sdc constraints/crossings.sdc
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)

SYNTH_DIR = $(BUILD_DIR)/synth
MACRO_DIR = $(BUILD_DIR)/macros
RESULTS_DIR = $(BUILD_DIR)/results
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps
SDC = $(BUILD_DIR)/$(DESIGN)_func.sdc
SHIFT_SDC = $(BUILD_DIR)/$(DESIGN)_shift.sdc
CAPTURE_SDC = $(BUILD_DIR)/$(DESIGN)_capture.sdc
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

# paths in the file list count from the folder above the list's own
RTL_ROOT = $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(RTL_LIST))))))
RTL_FILES = $(addprefix $(RTL_ROOT)/,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) 2>/dev/null))
RTL_INCLUDES = $(wildcard $(dir $(abspath $(RTL_LIST)))*.vh)

export RESULTS_DIR REPORTS_DIR MACRO_DIR THREADS NETLIST
export SDC_FILE = $(abspath $(SDC))
export SHIFT_SDC_FILE = $(abspath $(SHIFT_SDC))
export CAPTURE_SDC_FILE = $(abspath $(CAPTURE_SDC))

FLOW_COMMON = flow/settings.tcl flow/setup.tcl
MACRO_VIEWS = $(MACRO_DIR)/$(SRAM).lib $(MACRO_DIR)/$(SRAM).lef

.PHONY: all synth floorplan pdn scan place picture clean FORCE
all: picture

# a stamp holds the hash of a stage's inputs and is rewritten only when that changes,
# so a stage reruns on new content, never on a new date alone
# (each make writes its own temporary file, since two makes can check one stamp at once)
define update_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# constraints
$(STAMP_DIR)/sdc: $(SDC_FILES) FORCE
	$(call update_stamp)

$(SDC): $(STAMP_DIR)/sdc
	@mkdir -p $(@D)
	cat $(SDC_FILES) > $@

$(STAMP_DIR)/sdc_shift: $(SHIFT_SDC_FILES) FORCE
	$(call update_stamp)

$(SHIFT_SDC): $(STAMP_DIR)/sdc_shift
	@mkdir -p $(@D)
	cat $(SHIFT_SDC_FILES) > $@

$(STAMP_DIR)/sdc_capture: $(CAPTURE_SDC_FILES) FORCE
	$(call update_stamp)

$(CAPTURE_SDC): $(STAMP_DIR)/sdc_capture
	@mkdir -p $(@D)
	cat $(CAPTURE_SDC_FILES) > $@

# run-time macro views
# the Liberty copy drops the 0.04 ns pin limit, which stops repair, and the LEF copy gives each input an antenna gate area
$(MACRO_DIR)/$(SRAM).lib: $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(MACRO_DIR)/$(SRAM).lef: $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# synthesis
$(STAMP_DIR)/synth: $(RTL_LIST) $(RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl flow/settings.tcl $(SDC) FORCE
	$(call update_stamp,$(SYNTH_VERSION))

$(NETLIST): $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH_RUN) flow/settings.tcl $(RTL_LIST) $(SDC) $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(LOG_DIR)/1_synth.log
	@test -s $@

synth: $(NETLIST)

# layout stages
# each stage reads the database of the one before and writes its own, with a DEF beside it
$(STAMP_DIR)/floorplan: $(NETLIST) $(SDC) $(MACRO_VIEWS) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

$(STAMP_DIR)/pdn: $(RESULTS_DIR)/2_floorplan.def $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/3_pdn.def: $(STAMP_DIR)/pdn
	$(PNR_RUN) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

$(STAMP_DIR)/scan: $(RESULTS_DIR)/3_pdn.def $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/4_scan.def: $(STAMP_DIR)/scan
	$(PNR_RUN) -log $(LOG_DIR)/4_scan.log flow/scan_swap.tcl

$(STAMP_DIR)/place: $(RESULTS_DIR)/4_scan.def $(FLOW_COMMON) flow/place.tcl FORCE
	$(call update_stamp,$(PNR_VERSION))

$(RESULTS_DIR)/5_place.def: $(STAMP_DIR)/place
	$(PNR_RUN) -log $(LOG_DIR)/5_place.log flow/place.tcl

floorplan: $(RESULTS_DIR)/2_floorplan.def
pdn: $(RESULTS_DIR)/3_pdn.def
scan: $(RESULTS_DIR)/4_scan.def
place: $(RESULTS_DIR)/5_place.def

# clock tree, routing, finishing, views and sign-off follow the placed database
# cts: $(RESULTS_DIR)/6_cts.def
# route: $(RESULTS_DIR)/7_route.def
# finish: $(RESULTS_DIR)/8_final.def
# views:
# signoff:

# pictures
$(STAMP_DIR)/picture: $(RESULTS_DIR)/3_pdn.def $(RESULTS_DIR)/5_place.def flow/settings.tcl flow/picture.tcl FORCE
	$(call update_stamp)

$(REPORTS_DIR)/$(DESIGN).png: $(STAMP_DIR)/picture
	LAYOUT_DEF=$(abspath $(RESULTS_DIR)/5_place.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(LOG_DIR)/picture.log flow/picture.tcl

$(REPORTS_DIR)/floorplan.png: $(STAMP_DIR)/picture
	LAYOUT_DEF=$(abspath $(RESULTS_DIR)/3_pdn.def) PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -log $(LOG_DIR)/picture_floorplan.log flow/picture.tcl

picture: $(REPORTS_DIR)/$(DESIGN).png $(REPORTS_DIR)/floorplan.png

# the README's picture, written into the checkout and committed with each release
doc/layout.png: $(REPORTS_DIR)/$(DESIGN).png
	convert $< -resize 800x -colors 64 PNG8:$@

clean:
	rm -rf $(BUILD_DIR)

FORCE:

include mk/backend.mk
include mk/ci.mk
include mk/eco.mk
include mk/eco14.mk
include mk/release14.mk
-include tools/equiv.mk
