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

# Both levels built from the RTL, then the whole sign-off of each level in both modes and the
# project's own checks. The two slice runs go side by side with the own checks, then the two
# top runs, whose levels check looks for the slice's own runs in the same build folder. Every
# run and check goes ahead when another fails, each with its own log, and the target fails at
# the end naming those that did. A run whose misses are all in signoff/pending passes here as
# SIGNOFF OPEN; its report says so.
SIGNOFF_SLICE_CONFIGS := cwe_slice cwe_slice-shift
SIGNOFF_TOP_CONFIGS := cwe_top cwe_top-shift
SIGNOFF_CONFIGS := $(SIGNOFF_SLICE_CONFIGS) $(SIGNOFF_TOP_CONFIGS)
SIGNOFF_RUNS := $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
SIGNOFF_CHECKS := reset-x shift-sim-slice shift-sim-top target-checks flat-timing \
	shift-power-slice shift-power-top
SIGNOFF_LOGS := $(abspath $(BUILD))/signoff-logs

# Two runs at 6 cores and the checks at 3 fill the machine's 15. No sign-off log records a
# run's memory, so we assume at most 3.5 GB a job, above the largest seen (3.2 GB, the
# mutants' synthesis): twelve jobs and the checks then stay under 48 GiB. The top runs keep
# 6 cores each, for the same margin. The target's memory log measures what this assumes.
SIGNOFF_RUN_JOBS := 6
SIGNOFF_CHECK_THREADS := 3

.PHONY: signoff layouts signoff-checks $(SIGNOFF_RUNS)
layouts: $(SRAM_POWER_VIEW) gds-slice views-slice timing-slice gds-top

# A job that never starts leaves no exit code, which counts as a failure. The machine's
# memory is sampled once a minute into memory.log while the steps run, and each phase's start
# and end go to phases.log, so that the record gives each phase's peak. The sampler belongs to
# the recipe's shell, which ends it when the steps end, pass, fail or are interrupted; it
# watches that shell as well. (Watching make's own id by $$PPID, it once outlived the make.)
# SIGNOFF_STEPS names the steps, so that a short target can stand in to try the sampler.
signoff_phase = echo "$(1) $$(date -u +%FT%TZ)" >> $(SIGNOFF_LOGS)/phases.log
SIGNOFF_STEPS ?= signoff-steps
.PHONY: signoff-steps
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@sh scripts/sample_memory.sh $(SIGNOFF_LOGS)/memory.log $$$$ > /dev/null 2>&1 & sampler=$$!; \
	trap 'kill $$sampler 2> /dev/null' EXIT; trap 'exit 130' INT TERM HUP; \
	echo "memory sampler $$sampler" >> $(SIGNOFF_LOGS)/phases.log; \
	$(MAKE) --no-print-directory $(SIGNOFF_STEPS)

signoff-steps:
	@$(call signoff_phase,layouts start)
	@$(MAKE) --no-print-directory layouts
	@$(call signoff_phase,layouts end)
	@$(call signoff_phase,slice-pair-and-checks start)
	-@$(MAKE) --no-print-directory -k -j 3 $(addprefix signoff-run-,$(SIGNOFF_SLICE_CONFIGS)) signoff-checks
	@$(call signoff_phase,slice-pair-and-checks end)
	@$(call signoff_phase,top-pair start)
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-run-,$(SIGNOFF_TOP_CONFIGS))
	@$(call signoff_phase,top-pair end)
	@failed=""; \
	for name in $(SIGNOFF_CONFIGS) $(SIGNOFF_CHECKS); do \
		[ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
	echo "signoff: every run and check passed or is open with its misses listed"

# One whole run into sign-off's own folder, build/signoff/NAME. After a layout change that moves
# the main figures, SIGNOFF_RUN_ARGS=--record renews them in the run table.
SIGNOFF_RUN_ARGS ?=
$(SIGNOFF_RUNS): signoff-run-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "sign-off of $*, log in $(SIGNOFF_LOGS)/$*.log"
	@$(call signoff_phase,$* start)
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/$*.log 2>&1; \
	status=$$?; echo $$status > $(SIGNOFF_LOGS)/$*.status; \
	echo "sign-off of $* ended with exit $$status after $$(( ($$(date +%s) - start) / 60 )) min:"; \
	tail -n 1 $(SIGNOFF_LOGS)/$*.log
	@$(call signoff_phase,$* end)

# The own checks, one after another. Flat timing would run two sessions at once on its own
# thread count, so it gets the checks' share and a single job.
signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@for check in $(SIGNOFF_CHECKS); do \
		echo "$$check, log in $(SIGNOFF_LOGS)/$$check.log"; \
		$(call signoff_phase,$$check start); \
		$(MAKE) --no-print-directory -j 1 NUM_CORES=$(SIGNOFF_CHECK_THREADS) \
			FLAT_THREADS=$(SIGNOFF_CHECK_THREADS) $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
		status=$$?; echo $$status > $(SIGNOFF_LOGS)/$$check.status; \
		echo "$$check ended with exit $$status"; \
		$(call signoff_phase,$$check end); \
	done
