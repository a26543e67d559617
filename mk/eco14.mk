# ECO of release 1.4 on the routed database of release 1.3
ECO14_DIR = build/eco14
ECO14_SRC = $(ECO14_DIR)/src
ECO14_RTL_LIST = $(ECO14_SRC)/rtl/files.f
ECO14_NETLIST = $(ECO14_DIR)/synth/$(DESIGN).v
ECO14_START_DIR = $(ECO_RESULTS)
ECO14_RESULTS = $(ECO14_DIR)/results
ECO14_REPORTS = $(ECO14_DIR)/reports
ECO14_CONFIG = signoff/$(DESIGN)_eco14.toml
ECO14_SIGNOFF_DIR = build/signoff/$(DESIGN)_eco14
ECO14_PATCHES = eco/rtl14.patch eco/tb14.patch eco/tb14_readout.patch eco/rtl14b.patch eco/tb14b.patch eco/tb14c.patch eco/rtl14c.patch

.PHONY: eco14-src eco14-synth eco14-layout eco14-views eco14-own eco14-signoff eco14-entry-bench eco14-detect

# patched sources
# release 1.3's copy takes the patches of release 1.4: the tests, the RTL, and the entry top's
# hookup to the readout's new ports, then the chirp-control repair and its tests, then the member
# time-out bound and the lane branch's ring-write hold with their tests. Three more copies stop
# short, so that each group of new runs can be seen to fail on the RTL before its repair: src13
# has release 1.3's RTL with the first tests, src14 the RTL before the chirp-control repair with
# its tests, src14b the RTL before the last repair with all tests.
ECO14_SRC13 = $(ECO14_DIR)/src13
ECO14_SRC14 = $(ECO14_DIR)/src14
ECO14_SRC14B = $(ECO14_DIR)/src14b

$(ECO14_DIR)/stamps/src: $(ECO_SOURCES) $(ECO_PATCHES) $(ECO14_PATCHES) FORCE
	$(call update_stamp)

$(ECO14_RTL_LIST): $(ECO14_DIR)/stamps/src $(ECO_RTL_LIST)
	rm -rf $(ECO14_SRC) $(ECO14_SRC).new $(ECO14_SRC13) $(ECO14_SRC14) $(ECO14_SRC14B)
	cp -R $(ECO_SRC) $(ECO14_SRC).new
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/tb14.patch)
	cp -R $(ECO14_SRC).new $(ECO14_SRC13)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/rtl14.patch)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/tb14_readout.patch)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/tb14b.patch)
	cp -R $(ECO14_SRC).new $(ECO14_SRC14)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/rtl14b.patch)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/tb14c.patch)
	cp -R $(ECO14_SRC).new $(ECO14_SRC14B)
	patch -p1 -s -N --batch --no-backup-if-mismatch -d $(ECO14_SRC).new -i $(abspath eco/rtl14c.patch)
	mv $(ECO14_SRC).new $(ECO14_SRC)
	@touch $@

eco14-src: $(ECO14_RTL_LIST)

# the runs of release 1.4's tests: the first group fails on release 1.3, the second on the RTL
# before the chirp-control repair, the third on the RTL before the time-out bound and ring-write hold
ECO14_RUNS = chirp_close_room chirp_owed chirp_restart chirp_closing overflow_members ring_collision status_reset out_reset_lost
ECO14B_RUNS = chirp_lanes_rejoin chirp_late_join status_closing chirp_window_hold
ECO14C_RUNS = chirp_late_gaps ring_last_write
ECO14_BENCH_SOURCES = tb/pnc_axis_monitor.sv tb/pnc_reg_monitor.sv tb/pnc_tb.sv

# every bench run and entry_write under the entry top, the new runs among them, on the patched RTL
eco14-entry-bench: $(ECO14_RTL_LIST)
	$(MAKE) --no-print-directory -C $(ECO14_SRC) -f $(abspath tools/sim.mk) bench BENCH_TOP=pnc_entry_tb \
	    BENCH_DIR=$(abspath $(ECO14_DIR))/entry_bench BENCH_SOURCES="$(ECO_ENTRY_SOURCES)" \
	    BENCH_RUNS="$(ECO_ENTRY_RUNS) $(ECO14_RUNS) $(ECO14B_RUNS) $(ECO14C_RUNS)"

# each group of new runs on the RTL before its repair, under the entry top: the target passes only
# if every run fails with its last line BENCH FAIL
define eco14_detect
	@mkdir -p $(ECO14_DIR)/detect$(2)
	@fail=0; for run in $(1); do \
	  status=0; $(MAKE) --no-print-directory -s -C $(ECO14_DIR)/src$(2) -f $(abspath tools/sim.mk) bench BENCH_TOP=pnc_entry_tb \
	    BENCH_DIR=$(abspath $(ECO14_DIR))/detect$(2) BENCH_SOURCES="$(ECO_ENTRY_SOURCES)" BENCH_RUNS=$$run \
	    > $(ECO14_DIR)/detect$(2)/$$run.summary 2>&1 || status=$$?; \
	  last=$$(tail -n 1 $(ECO14_DIR)/detect$(2)/$$run.log 2>/dev/null); \
	  if [ $$status -ne 0 ] && [ "$${last%% *}" = "BENCH" ] && [ "$$(echo "$$last" | cut -d' ' -f2)" = "FAIL" ]; then \
	    echo "$$run: fails on $(3)"; \
	  else echo "$$run: '$$last', exit $$status on $(3), where BENCH FAIL is expected"; fail=1; fi; \
	done; exit $$fail
endef

eco14-detect: $(ECO14_RTL_LIST)
	$(call eco14_detect,$(ECO14_RUNS),13,release 1.3)
	$(call eco14_detect,$(ECO14B_RUNS),14,the RTL before the chirp-control repair)
	$(call eco14_detect,$(ECO14C_RUNS),14b,the RTL before the time-out bound and ring-write hold)

# the flow's own rules on the ECO's build
ECO14_GIVEN = $(addprefix $(ECO14_RESULTS)/,9_eco.def 9_eco_netlist.v scan_chains.txt 2_floorplan.def 4_scan.def)
ECO14_COPIES = $(ECO14_RESULTS)/9_eco_folded.v $(ECO14_DIR)/scan/scan_chains.vh $(ECO14_DIR)/scan/scan_shift.f \
    $(ECO14_DIR)/views/$(DESIGN)_ss.spef $(ECO14_DIR)/views/$(DESIGN)_ff.spef
ECO14_FLAGS = --no-print-directory BUILD_DIR=$(ECO14_DIR) RTL_LIST=$(ECO14_RTL_LIST) \
    SIGNOFF_CONFIG=$(ECO14_CONFIG) CHECK_DIR=$(ECO14_DIR)/checks ATSPEED_DIR=$(ECO14_DIR)/atspeed/netlist \
    POWER_BENCH="$(addprefix $(ECO14_SRC)/,$(POWER_BENCH))" RTL=$(ECO14_SRC)/rtl OUT=$(ECO14_DIR)/tests \
    $(addprefix -o ,$(ECO14_GIVEN))

# the ECO's own rules, which a call of the flow on either ECO build must not see
ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(ECO14_DIR)),)

$(ECO14_NETLIST): $(ECO14_RTL_LIST) FORCE
	$(MAKE) $(ECO14_FLAGS) synth

eco14-synth: $(ECO14_NETLIST)

ECO14_OUTPUTS = $(addprefix $(ECO14_RESULTS)/,9_eco.odb 9_eco.def 9_eco.v 9_eco.sdc 9_eco_netlist.v 9_eco_slow.spef \
    9_eco_fast.spef scan_chains.txt 2_floorplan.def 4_scan.def)

# edit list
# the cones of the registers of chirp control, readout, output and status whose inputs change,
# between release 1.3's routed netlist and the synthesis of the patched RTL, matched by simulation
ECO14_SCOPE = 'u_sequencer.*' 'u_readout.*' 'u_regs.*' 'u_packer.*' 'u_out_fifo*'
ECO14_EDITS = $(ECO14_DIR)/eco_edits.tcl
ECO14_LIBERTY = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

$(ECO14_EDITS): $(ECO_RESULTS)/9_eco.def $(ECO14_NETLIST) flow/eco_diff.py flow/eco_cones.py
	@mkdir -p $(ECO14_REPORTS)
	$(PYTHON) flow/eco_diff.py $(ECO_RESULTS)/9_eco_netlist.v $(ECO14_NETLIST) $@ --liberty $(ECO14_LIBERTY) \
	    --report $(ECO14_REPORTS)/eco_diff.txt --scope $(ECO14_SCOPE) || { rm -f $@; exit 1; }

$(ECO14_DIR)/stamps/layout: $(ECO_RESULTS)/9_eco.def $(ECO14_EDITS) $(BACKEND_COMMON) $(PNR_OPTIONS_SCRIPT) \
    flow/eco_control.tcl flow/eco_round.tcl flow/extract.tcl $(MODE_INPUTS) FORCE
	$(call update_stamp,$(PNR_VERSION) $(EXTRACT_VERSION))

$(ECO14_RESULTS)/9_eco.def: $(ECO14_DIR)/stamps/layout
	@mkdir -p $(ECO14_DIR)/logs
	rm -f $@ $(ECO14_COPIES)
	RESULTS_DIR=$(ECO14_RESULTS) REPORTS_DIR=$(ECO14_REPORTS) ECO_START_DIR=$(ECO14_START_DIR) ECO_EDITS=$(ECO14_EDITS) \
	ECO_SCOPE="$(subst ',,$(ECO14_SCOPE))" \
	    $(PNR_RUN) -log $(ECO14_DIR)/logs/9_eco.log flow/eco_control.tcl || { rm -f $@; exit 1; }
	@for file in $(ECO14_OUTPUTS); do test -s $$file || { echo "eco: $$file is missing"; rm -f $@; exit 1; }; done

eco14-layout: $(ECO14_RESULTS)/9_eco.def

eco14-views: eco14-layout
	$(MAKE) $(ECO14_FLAGS) gds views views-check

eco14-own: eco14-layout
	@status=0; $(MAKE) --no-print-directory eco14-entry-bench || status=1; \
	$(MAKE) --no-print-directory eco14-detect || status=1; \
	$(MAKE) $(ECO14_FLAGS) --keep-going signoff-own || status=1; exit $$status

eco14-signoff: eco14-layout
	$(MAKE) $(ECO14_FLAGS) gds views
	@rm -f $(ECO14_DIR)/signoff.failed
	signoff run $(ECO14_CONFIG) $(SIGNOFF_RECORD) --out $(ECO14_SIGNOFF_DIR) || touch $(ECO14_DIR)/signoff.failed
	$(MAKE) --no-print-directory eco14-own; status=$$?; [ $$status -eq 0 ] && [ ! -e $(ECO14_DIR)/signoff.failed ]

endif
