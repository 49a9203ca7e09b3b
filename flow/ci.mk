# CI checks of the slice layout, read by the Makefile after the slice rules

CI_DIR := $(abspath $(BUILD))/ci

# the last database of the CI flow, and its constraints
SLICE_CHECK_DB ?= $(SLICE_RESULTS)/3_place.odb
SLICE_CHECK_SDC ?= constraints/cwe_slice.sdc
SLICE_NETLIST := $(CI_DIR)/cwe_slice/cwe_slice.v

include tools/ci.mk
include tools/checks.mk tests/shift_sim.mk

# ------------------------------------------------------------- netlist

$(SLICE_NETLIST): $(SLICE_CHECK_DB) flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "netlist of $(SLICE_CHECK_DB), log in $(@D)/netlist.log"
	@NETLIST_DB=$(abspath $(SLICE_CHECK_DB)) NETLIST_OUT=$@ \
		$(ROUTER_SHELL) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1

# ------------------------------------------------------- placement checks

PLACE_CHECK_DIR := $(CI_DIR)/cwe_slice/place_checks
PLACE_CHECK_MODES := func shift

# Every mode runs, and the target fails if any of them does.
.PHONY: place-checks-slice
place-checks-slice: $(SLICE_CHECK_DB) $(SLICE_CHECK_SDC) flow/common/place_checks.tcl
	@mkdir -p $(PLACE_CHECK_DIR)
	@failed=""; \
	for mode in $(PLACE_CHECK_MODES); do \
		log=$(PLACE_CHECK_DIR)/$$mode.log; \
		echo "placement checks of $(SLICE_CHECK_DB) in $$mode mode, log in $$log"; \
		SIGNOFF_MODE=$$mode PLACE_CHECK_DB=$(abspath $(SLICE_CHECK_DB)) \
		PLACE_CHECK_SDC=$(abspath $(SLICE_CHECK_SDC)) PLACE_CHECK_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" \
		PLACE_CHECK_DIR=$(PLACE_CHECK_DIR) $(ROUTER_SHELL) flow/common/place_checks.tcl > $$log 2>&1; \
		status=$$?; \
		grep -E '^(check |  - |placement checks)' $$log; \
		if [ $$status -ne 0 ]; then \
			grep -q '^placement checks in .* failed' $$log || tail -5 $$log; \
			failed="$$failed $$mode"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "place-checks-slice: failed in$$failed"; exit 1; fi

# ------------------------------------------------------------------ ci

SIGNOFF ?= signoff
SLICE_PLACED_DEF := $(SLICE_RESULTS)/3_place.def
SRAM_POWER_VIEW := $(BUILD)/views/fakeram7_128x64_power.lib

# the SRAM's power view that sign-off reads
$(SRAM_POWER_VIEW): scripts/sram_power_view.py $(LIB_DIR)/fakeram7_128x64.lib
	python3 scripts/sram_power_view.py $(LIB_DIR)/fakeram7_128x64.lib $@

.PHONY: ci ci-model ci-function ci-slice ci-early own-checks
ci: ci-model ci-function reset-x ci-slice ci-early

# the project's own checks of the routed slice and the placed top, outside CI
own-checks: reset-x shift-sim-slice target-checks

ci-model:
	python3 -m pytest -q model

# lock, design and bench with mutants and coverage, at both levels
ci-function: $(SRAM_POWER_VIEW)
	$(SIGNOFF) run signoff/cwe_top.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_DIR)/signoff/cwe_top
	$(SIGNOFF) run signoff/cwe_slice.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(CI_DIR)/signoff/cwe_slice

# the slice through placement, its floorplan targets, checks and proof
ci-slice: check-floorplan place-checks-slice equivalence-slice

# constraints of every level: the placed slice, the synthesized top
ci-early: $(SRAM_POWER_VIEW) $(SLICE_RESULTS)/3_place.odb $(SYNTH_DIR)/cwe_top.v
	$(SIGNOFF) run signoff/cwe_slice.toml --early $(SLICE_PLACED_DEF) -j $(NUM_CORES) --out $(CI_DIR)/signoff/cwe_slice.early
	$(SIGNOFF) run signoff/cwe_top.toml --early $(SYNTH_DIR)/cwe_top.v -j $(NUM_CORES) --out $(CI_DIR)/signoff/cwe_top.early

# ------------------------------------------------------------- sign-off

# Both levels built from the RTL, the whole sign-off of each level and mode, one run at a time,
# and the project's own checks. Every run and check goes ahead when another fails, and the
# target fails at the end if any did. A run whose misses are all in signoff/pending passes here
# as SIGNOFF OPEN; its report says so.
SIGNOFF_CONFIGS := cwe_slice cwe_slice-shift cwe_top cwe_top-shift
SIGNOFF_CHECKS := reset-x shift-sim-slice shift-sim-top target-checks flat-timing \
	shift-power-slice shift-power-top

.PHONY: signoff layouts
layouts: $(SRAM_POWER_VIEW) gds-slice views-slice timing-slice gds-top

signoff: layouts
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "sign-off of $$config, report in $(BUILD)/signoff/$$config"; \
		$(SIGNOFF) run signoff/$$config.toml -j $(NUM_CORES) || failed="$$failed $$config"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed or is open with its misses listed"
