SYNTH ?= gatesyn
EQUIV = eqcheck

DESIGN ?= pnc
RTL_LIST ?= rtl/files.f
BUILD_DIR ?= build/flow
KIT ?= $(PDK_ROOT)/sky130A/libs.ref
SRAM ?= sky130_sram_2kbyte_1rw1r_32x512_8
THREADS ?= 8
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
RESULTS_DIR ?= $(BUILD_DIR)/results

# paths in the file list count from the folder above the list's own
RTL_ROOT ?= $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(RTL_LIST))))))
RTL_FILES ?= $(addprefix $(RTL_ROOT)/,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(RTL_LIST) 2>/dev/null))

# netlist under check
# EQUIV_NETLIST names it when this file is included, because there NETLIST has a rule of its own
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIV_DIR ?= $(BUILD_DIR)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_LIBS = $(abspath $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib)
EQUIV_CLOCKS = core_clk out_clk reg_clk scan_clk
EQUIV_BUDGET_S = 1080

# scan
# a netlist with scan flops is compared with scan_en held low and without the chain outputs
EQUIV_SCAN_CELLS = sky130_fd_sc_hd__s(e)?df
EQUIV_SCAN_ENABLE = scan_en
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN ?= $(shell grep -q -m 1 -E '$(EQUIV_SCAN_CELLS)' $(EQUIV_NETLIST) 2>/dev/null && echo 1 || echo 0)
equiv_scan = $(filter 1,$(EQUIV_SCAN))

# the checker refuses a path through a symbolic link, and build/ is one
equiv_run = $(shell realpath -m $(EQUIV_DIR))
equiv_hints = $(if $(wildcard $(EQUIV_STAGES)/hints.lec),--hints $(realpath $(EQUIV_STAGES)))

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(RTL_LIST) $(RTL_FILES)
	rm -rf $(equiv_run)
	mkdir -p $(equiv_run)/in
	@echo "equiv: $(EQUIV_NETLIST), scan $(if $(equiv_scan),held off,absent), $(if $(equiv_hints),with,without) synthesis stages"

	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(if $(equiv_scan),$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS))) --threads $(THREADS) \
	    --findings $(equiv_run)/in/reference.findings -o $(equiv_run)/in/reference.v \
	    $(abspath $(RTL_FILES)) > $(equiv_run)/reference.log 2>&1 || { tail -n 20 $(equiv_run)/reference.log; exit 1; }

	tools/equiv_job.sh $(equiv_run) $(EQUIV_NETLIST) --top $(DESIGN) --libs "$(EQUIV_LIBS)" \
	    --clocks "$(EQUIV_CLOCKS)" --budget $(EQUIV_BUDGET_S) --threads $(THREADS) $(equiv_hints) \
	    $(if $(equiv_scan),--scan-enable $(EQUIV_SCAN_ENABLE) --scan-outputs "$(EQUIV_SCAN_OUTPUTS)")

	@start=$$(date +%s); status=0; \
	(cd $(equiv_run) && $(EQUIV) --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h -E 'Verdict|VERIFIED' $(equiv_run)/run.log | tail -n 3; \
	echo "equiv: $(EQUIV) exit $$status after $$(( $$(date +%s) - start )) s, log in $(equiv_run)"; \
	exit $$status

# continuous integration
# the last netlist that the CI flow writes, which moves on as the flow goes further
EQUIV_CI_NETLIST ?= $(RESULTS_DIR)/9_eco_netlist.v

.PHONY: ci-equiv
# the inner call takes the netlist as made here, because make passes no -o on to it, and a build
# whose results are given by -o (the ECO's) would otherwise be rebuilt from its stages
ci-equiv: $(EQUIV_CI_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(EQUIV_CI_NETLIST) equiv EQUIV_NETLIST=$(EQUIV_CI_NETLIST)
