# ECO of release 1.3 on the routed database of release 1.2
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_LIST = $(ECO_SRC)/rtl/files.f
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_START_DIR = build/flow/results
ECO_RESULTS = $(ECO_DIR)/results
ECO_REPORTS = $(ECO_DIR)/reports
ECO_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_DIR = build/signoff/$(DESIGN)_eco

# the test patch is applied only where eco/tb.patch exists, and the copies are made again when it
# comes or goes
ECO_SOURCES = $(wildcard rtl/* tb/* tests/cases/*/*)
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_PATCH = patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO_SRC).new

.PHONY: eco-src eco-synth eco-layout eco-views eco-own eco-signoff eco-entry-bench eco-entry-misses

# patched sources
# rtl/ and tb/ stay frozen, and their copies under build/eco/src take the patches
$(ECO_DIR)/stamps/src: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call update_stamp)

$(ECO_RTL_LIST): $(ECO_DIR)/stamps/src
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -R rtl tb $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests && cp -R tests/cases $(ECO_SRC).new/tests
	$(ECO_PATCH) -i $(abspath eco/rtl.patch)
	$(if $(wildcard eco/tb.patch),$(ECO_PATCH) -i $(abspath eco/tb.patch))
	mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

eco-src: $(ECO_RTL_LIST)

# the flow's own rules on the ECO's build
# The round writes its results under the names of the flow's last stage, and they are taken as given
# (-o), since their rules would rebuild them from stages that build/eco never has. For the same reason
# make would keep the copies made straight from them, so the round removes those copies.
ECO_GIVEN = $(addprefix $(ECO_RESULTS)/,9_eco.def 9_eco_netlist.v scan_chains.txt 2_floorplan.def 4_scan.def)
ECO_COPIES = $(ECO_RESULTS)/9_eco_folded.v $(ECO_DIR)/scan/scan_chains.vh $(ECO_DIR)/scan/scan_shift.f \
    $(ECO_DIR)/views/$(DESIGN)_ss.spef $(ECO_DIR)/views/$(DESIGN)_ff.spef
# the at-speed and four-state scripts share one output folder, where their files have no name in common
ECO_FLAGS = --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_LIST=$(ECO_RTL_LIST) \
    SIGNOFF_CONFIG=$(ECO_CONFIG) CHECK_DIR=$(ECO_DIR)/checks ATSPEED_DIR=$(ECO_DIR)/atspeed/netlist \
    POWER_BENCH="$(addprefix $(ECO_SRC)/,$(POWER_BENCH))" RTL=$(ECO_SRC)/rtl OUT=$(ECO_DIR)/tests \
    $(addprefix -o ,$(ECO_GIVEN))

# entry write, last angle and packer idle request monitors
# every bench run and entry_write under the monitors' top, on the patched RTL, whose copy the
# simulator reads from its own folder
ECO_ENTRY_RUNS = workload profiles separate modulation lane3 settings tready_ok tready_over registers resets \
    out_resets shift scan_clock entry_write
ECO_ENTRY_SOURCES = tb/pnc_axis_monitor.sv tb/pnc_reg_monitor.sv tb/pnc_tb.sv tb/pnc_entry_monitor.sv \
    tb/pnc_latency_monitor.sv tb/pnc_idle_monitor.sv tb/pnc_stall_monitor.sv tb/pnc_entry_tb.sv

eco-entry-bench: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath tools/sim.mk) bench BENCH_TOP=pnc_entry_tb \
	    BENCH_DIR=$(abspath $(ECO_DIR))/entry_bench BENCH_SOURCES="$(ECO_ENTRY_SOURCES)" BENCH_RUNS="$(ECO_ENTRY_RUNS)"

# listed misses
# runs of the monitor's top that fail on a known open fault, kept out of ECO_ENTRY_RUNS and CI, so
# this target fails until the fault is fixed
ECO_ENTRY_MISSES = tready_phase

eco-entry-misses: $(ECO_RTL_LIST)
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(abspath tools/sim.mk) bench BENCH_TOP=pnc_entry_tb \
	    BENCH_DIR=$(abspath $(ECO_DIR))/entry_misses BENCH_SOURCES="$(ECO_ENTRY_SOURCES)" BENCH_RUNS="$(ECO_ENTRY_MISSES)"

# the ECO's own rules, which a call of the flow on build/eco must not see
ifneq ($(BUILD_DIR),$(ECO_DIR))

# synthesis, with the release's script and settings
$(ECO_NETLIST): $(ECO_RTL_LIST) FORCE
	$(MAKE) $(ECO_FLAGS) synth

eco-synth: $(ECO_NETLIST)

# ECO round
# the start is the database of release 1.2, which is written beside its DEF
ECO_OUTPUTS = $(addprefix $(ECO_RESULTS)/,9_eco.odb 9_eco.def 9_eco.v 9_eco.sdc 9_eco_netlist.v 9_eco_slow.spef \
    9_eco_fast.spef scan_chains.txt 2_floorplan.def 4_scan.def)

# edit list
# the cones of what the change touches, the entry's storage and gates and the rotators' new flops,
# between the release's synthesis and the patched RTL's
ECO_SCOPE = 'u_out_fifo*.g_entry*.u_entry.*' 'u_rotator*.wr_word*'
ECO_EDITS = $(ECO_DIR)/eco_edits.tcl

$(ECO_EDITS): $(NETLIST) $(ECO_NETLIST) flow/eco_cones.py
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $@ --report $(ECO_REPORTS)/eco_cones.txt \
	    --scope $(ECO_SCOPE) || { rm -f $@; exit 1; }

$(ECO_DIR)/stamps/layout: $(ECO_START_DIR)/9_eco.def $(ECO_EDITS) $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) \
    flow/eco_words.tcl flow/eco_round.tcl flow/extract.tcl $(MODE_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION) $(EXTRACT_VERSION))

$(ECO_RESULTS)/9_eco.def: $(ECO_DIR)/stamps/layout
	@mkdir -p $(ECO_DIR)/logs
	rm -f $@ $(ECO_COPIES)
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) ECO_START_DIR=$(ECO_START_DIR) ECO_EDITS=$(ECO_EDITS) \
	    $(PNR_RUN) -log $(ECO_DIR)/logs/9_eco.log flow/eco_words.tcl || { rm -f $@; exit 1; }
	@for file in $(ECO_OUTPUTS); do test -s $$file || { echo "eco: $$file is missing"; rm -f $@; exit 1; }; done

eco-layout: $(ECO_RESULTS)/9_eco.def

# GDS, hand-off views and their checks
eco-views: eco-layout
	$(MAKE) $(ECO_FLAGS) gds views views-check

# the project's own checks, as signoff-own runs them on the release
eco-own: eco-layout
	@status=0; $(MAKE) --no-print-directory eco-entry-bench || status=1; \
	$(MAKE) $(ECO_FLAGS) --keep-going signoff-own || status=1; exit $$status

# sign-off of the ECO's layout, then the own checks whatever its verdict; the target fails if either did
# The verdict is kept in a file, because a line that calls make runs even under make -n, and the
# sign-off command must not.
eco-signoff: eco-layout
	$(MAKE) $(ECO_FLAGS) gds views
	@rm -f $(ECO_DIR)/signoff.failed
	signoff run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_DIR) || touch $(ECO_DIR)/signoff.failed
	$(MAKE) --no-print-directory eco-own; status=$$?; [ $$status -eq 0 ] && [ ! -e $(ECO_DIR)/signoff.failed ]

endif
