# Release 1.4: the flow lays the patched RTL out anew, from its synthesis to the closing round
# The copy of the sources under build/eco14/src (mk/eco14.mk) holds release 1.4's RTL and tests; the
# flow runs on it in build/r14 with the flow's own rules, and signoff/pnc14.toml signs it off.
R14_DIR = build/r14
R14_CONFIG = signoff/$(DESIGN)14.toml
R14_SIGNOFF_DIR = build/signoff/$(DESIGN)14
R14_FLAGS = --no-print-directory BUILD_DIR=$(R14_DIR) RTL_LIST=$(ECO14_RTL_LIST) \
    SIGNOFF_CONFIG=$(R14_CONFIG) CHECK_DIR=$(R14_DIR)/checks ATSPEED_DIR=$(R14_DIR)/atspeed/netlist \
    POWER_BENCH="$(addprefix $(ECO14_SRC)/,$(POWER_BENCH))" RTL=$(ECO14_SRC)/rtl OUT=$(R14_DIR)/tests

.PHONY: r14-layout r14-picture r14-views r14-own r14-signoff r14-ci-layout

# the layout through the closing round
r14-layout: $(ECO14_RTL_LIST)
	$(MAKE) $(R14_FLAGS) eco

# the placement's picture, which the README shows as doc/layout.png
r14-picture: r14-layout
	$(MAKE) $(R14_FLAGS) picture doc/layout.png

r14-views: r14-layout
	$(MAKE) $(R14_FLAGS) gds views views-check

# the project's own checks on the layout, and the runs of the entry top with the new tests, which
# also fail on release 1.3
r14-own: r14-layout
	@status=0; $(MAKE) --no-print-directory eco14-entry-bench || status=1; \
	$(MAKE) --no-print-directory eco14-detect || status=1; \
	$(MAKE) $(R14_FLAGS) --keep-going signoff-own || status=1; exit $$status

# The verdict is kept in a file, because a line that calls make runs even under make -n, and the
# sign-off command must not.
r14-signoff: r14-layout
	$(MAKE) $(R14_FLAGS) gds views
	@rm -f $(R14_DIR)/signoff.failed
	signoff run $(R14_CONFIG) $(SIGNOFF_RECORD) --out $(R14_SIGNOFF_DIR) || touch $(R14_DIR)/signoff.failed
	$(MAKE) --no-print-directory r14-own; status=$$?; [ $$status -eq 0 ] && [ ! -e $(R14_DIR)/signoff.failed ]

# continuous integration's layout checks on release 1.4
r14-ci-layout: $(ECO14_RTL_LIST)
	$(MAKE) $(R14_FLAGS) ci-layout
