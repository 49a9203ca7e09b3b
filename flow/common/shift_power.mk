# Shift-mode power and static drop of both levels, a vectorless estimate

# The layouts are read as they are, so these rules never start a layout stage. A report
# passes only on its last line, and a run that stops leaves none.

SHIFT_POWER_DIR ?= $(abspath $(BUILD))/shift_power
SHIFT_POWER_SLICE_LAYOUT ?= $(SLICE_RESULTS)
SHIFT_POWER_TOP_LAYOUT ?= $(TOP_RESULTS)
SHIFT_POWER_SLICE_LIMITS ?= $(ROOT)/signoff/cwe_slice.limits.toml
SHIFT_POWER_SCRIPT := $(ROOT)/flow/common/shift_power.tcl
SHIFT_POWER_SLICE_REPORT := $(SHIFT_POWER_DIR)/shift_power_cwe_slice.rpt
SHIFT_POWER_TOP_REPORT := $(SHIFT_POWER_DIR)/shift_power_cwe_top.rpt

# $(call shift_power_verdict,REPORT,DESIGN)
shift_power_verdict = cat $(1) && tail -n 1 $(1) | grep -qx 'shift-power $(2): pass'

# slice, with the SRAM power view
SHIFT_POWER_SLICE_FILES = $(addprefix $(SHIFT_POWER_SLICE_LAYOUT)/,6_final.odb 6_final.spef) \
	constraints/cwe_slice.sdc $(SHIFT_POWER_SLICE_LIMITS) $(SRAM_POWER_VIEW)

$(SHIFT_POWER_DIR)/cwe_slice.inputs: FORCE | $(SRAM_POWER_VIEW)
	@$(call digest,$(SHIFT_POWER_SLICE_FILES) $(SHIFT_POWER_SCRIPT) $(SLICE_COMMON),)

$(SHIFT_POWER_SLICE_REPORT): $(SHIFT_POWER_DIR)/cwe_slice.inputs
	rm -f $@
	$(ORFS_SLICE) run RUN_SCRIPT=$(SHIFT_POWER_SCRIPT) RUN_LOG_NAME_STEM=shift_power_cwe_slice \
		LOG_DIR=$(SHIFT_POWER_DIR) SHIFT_POWER_REPORT=$@ \
		SHIFT_POWER_ODB=$(abspath $(SHIFT_POWER_SLICE_LAYOUT))/6_final.odb \
		SHIFT_POWER_SPEF=$(abspath $(SHIFT_POWER_SLICE_LAYOUT))/6_final.spef \
		SHIFT_POWER_SDC=$(ROOT)/constraints/cwe_slice.sdc \
		SHIFT_POWER_LIMITS=$(abspath $(SHIFT_POWER_SLICE_LIMITS)) \
		SHIFT_POWER_LIBS=$(abspath $(SRAM_POWER_VIEW)) || \
		{ echo "shift-power cwe_slice: FAIL, the analysis stopped (log in $(SHIFT_POWER_DIR))"; exit 1; }
	@test -s $@

# top, fed at the bumps of its final grid, with each slice at the power of the slice's report
SHIFT_POWER_TOP_FILES = $(addprefix $(SHIFT_POWER_TOP_LAYOUT)/,6_final.odb 6_final.def 6_final.spef) \
	$(TOP_SDC) $(TOP_LIMITS) $(SLICE_VIEWS)/cwe_slice_typ.lib

$(SHIFT_POWER_DIR)/cwe_top.inputs: FORCE
	@$(call digest,$(SHIFT_POWER_TOP_FILES) $(SHIFT_POWER_SCRIPT) $(TOP_FLOW)/bumps.py $(TOP_FLOW)/rc.tcl,)

$(SHIFT_POWER_TOP_REPORT): $(SHIFT_POWER_DIR)/cwe_top.inputs $(SHIFT_POWER_SLICE_REPORT)
	rm -f $@
	python3 $(TOP_FLOW)/bumps.py --def $(SHIFT_POWER_TOP_LAYOUT)/6_final.def \
		--toml $(SHIFT_POWER_DIR)/cwe_top_bumps.toml --vsrc $(SHIFT_POWER_DIR)/cwe_top_bumps
	$(ORFS_TOP) run RUN_SCRIPT=$(SHIFT_POWER_SCRIPT) RUN_LOG_NAME_STEM=shift_power_cwe_top \
		LOG_DIR=$(SHIFT_POWER_DIR) SHIFT_POWER_REPORT=$@ \
		SHIFT_POWER_ODB=$(abspath $(SHIFT_POWER_TOP_LAYOUT))/6_final.odb \
		SHIFT_POWER_SPEF=$(abspath $(SHIFT_POWER_TOP_LAYOUT))/6_final.spef \
		SHIFT_POWER_SDC=$(abspath $(TOP_SDC)) SHIFT_POWER_LIMITS=$(abspath $(TOP_LIMITS)) \
		SHIFT_POWER_LIBS=$(abspath $(SLICE_VIEWS))/cwe_slice_typ.lib \
		SHIFT_POWER_SLICE_REPORT=$(SHIFT_POWER_SLICE_REPORT) \
		SHIFT_POWER_VSRC=$(SHIFT_POWER_DIR)/cwe_top_bumps || \
		{ echo "shift-power cwe_top: FAIL, the analysis stopped (log in $(SHIFT_POWER_DIR))"; exit 1; }
	@test -s $@

.PHONY: shift-power-slice shift-power-top
shift-power-slice: $(SHIFT_POWER_SLICE_REPORT)
	@$(call shift_power_verdict,$<,cwe_slice)

shift-power-top: $(SHIFT_POWER_TOP_REPORT)
	@$(call shift_power_verdict,$<,cwe_top)
