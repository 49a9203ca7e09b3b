# Hand-off views of cwe_slice and cwe_top, collected in build/handoff
#
# Include after flow/top/top.mk and flow/common/shift_power.mk, whose variables the rules
# expand. The layouts, the slice's views and the drop reports are checked here and never
# made, so nothing below starts a layout stage.

ifeq ($(and $(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS),$(SHIFT_POWER_SLICE_REPORT)),)
$(error flow/handoff.mk: include it after flow/top/top.mk and flow/common/shift_power.mk)
endif

HANDOFF_RUN ?= unnamed
HANDOFF_DIR := $(abspath $(BUILD))/handoff
HANDOFF_WORK := $(abspath $(BUILD))/handoff_work
HANDOFF_SIGNOFF ?= $(abspath $(BUILD))/signoff
HANDOFF_CORNERS := slow typ fast
PYTHON_EXE ?= python3

# constraints of both modes, read with SIGNOFF_MODE set
HANDOFF_SLICE_SDC ?= $(ROOT)/constraints/cwe_slice.sdc
HANDOFF_TOP_SDC ?= $(TOP_SDC)

HANDOFF_SLICE := $(HANDOFF_WORK)/cwe_slice
HANDOFF_TOP := $(HANDOFF_WORK)/cwe_top
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# inputs, none of them a target here
HANDOFF_SLICE_LAYOUT = $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.spef 6_final.def 6_final.gds 6_final.v \
	scan_chains.json)
HANDOFF_TOP_LAYOUT = $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.spef 6_final.def 6_final.gds 6_final.v \
	scan_chains.json)
HANDOFF_INPUTS = $(HANDOFF_SLICE_LAYOUT) $(HANDOFF_TOP_LAYOUT) $(SLICE_VIEW_FILES) $(TOP_WORK)/floorplan.mk \
	$(SHIFT_POWER_SLICE_REPORT) $(HANDOFF_SLICE_SDC) $(HANDOFF_TOP_SDC)

handoff_comma := ,
handoff_space := $() $()

.PHONY: handoff handoff-check
handoff-check:
	@python3 scripts/handoff_check.py $(addprefix --file ,$(HANDOFF_INPUTS)) \
	  --stamp $(SLICE_STAMPS)/views.inputs=$(subst $(handoff_space),$(handoff_comma),$(strip \
	    $(SLICE_VIEW_FILES)))=$(abspath $(HANDOFF_SLICE_SDC)) \
	  --stamp $(SHIFT_POWER_DIR)/cwe_slice.inputs=$(SHIFT_POWER_SLICE_REPORT)=$(abspath $(HANDOFF_SLICE_SDC)) \
	  $(foreach config,cwe_slice cwe_top cwe_top-shift,--signoff $(HANDOFF_SIGNOFF)/$(config)=$(if \
	    $(filter cwe_slice,$(config)),$(SLICE_RESULTS),$(TOP_RESULTS))/6_final.def) || \
	  { echo "handoff: finish the layouts (make gds-slice views-slice gds-top), make shift-power-slice, and the"; \
	    echo "handoff: sign-off runs cwe_slice, cwe_top and cwe_top-shift on these layouts first"; exit 1; }

# slice: shift-mode views and the constraints of both modes
$(HANDOFF_WORK)/stamps/cwe_slice.inputs: FORCE handoff-check $(HANDOFF_SLICE)/cwe_slice_chains.txt \
	$(HANDOFF_SLICE)/cwe_slice_gds.txt
	@$(call digest,$(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.spef) $(HANDOFF_SLICE_SDC) \
	  $(SLICE_COMMON) $(SLICE_BACKEND) flow/common/handoff_views.tcl flow/common/handoff_sdc.tcl,)

$(HANDOFF_SLICE)/cwe_slice_shift_%.lib: $(HANDOFF_WORK)/stamps/cwe_slice.inputs
	$(ORFS_SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=cwe_slice_shift_$* \
	  LOG_DIR=$(HANDOFF_LOGS) CORNERS=$* BLOCK_SDC=$(abspath $(HANDOFF_SLICE_SDC)) SIGNOFF_MODE=shift \
	  VIEWS_DIR=$(HANDOFF_SLICE) VIEW_LIBRARY=cwe_slice_shift_$*
	@test -s $@

$(HANDOFF_SLICE)/cwe_slice_%.sdc: $(HANDOFF_WORK)/stamps/cwe_slice.inputs
	@mkdir -p $(@D)
	$(ORFS_SLICE) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=cwe_slice_sdc_$* \
	  LOG_DIR=$(HANDOFF_LOGS) CORNERS=slow BLOCK_SDC=$(abspath $(HANDOFF_SLICE_SDC)) SIGNOFF_MODE=$* HANDOFF_SDC=$@
	@test -s $@

# Top: views of the functional mode with the slices' views, and the constraints of both
# modes. The top's flow has no typical corner, so the session gets the kit's TT
# libraries and the slice's typical view here.
$(HANDOFF_WORK)/stamps/cwe_top.inputs: FORCE handoff-check $(HANDOFF_TOP)/cwe_top_chains.txt \
	$(HANDOFF_TOP)/cwe_top_gds.txt
	@$(call digest,$(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.spef) $(SLICE_VIEW_FILES) $(HANDOFF_TOP_SDC) \
	  $(TOP_COMMON) flow/common/handoff_views.tcl flow/common/handoff_sdc.tcl,)

$(HANDOFF_TOP)/cwe_top_%.lib: $(HANDOFF_WORK)/stamps/cwe_top.inputs
	$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=cwe_top_$* \
	  LOG_DIR=$(HANDOFF_LOGS) CORNERS=$* TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/cwe_slice_typ.lib' \
	  BLOCK_SDC=$(abspath $(HANDOFF_TOP_SDC)) SIGNOFF_MODE=func VIEWS_DIR=$(HANDOFF_TOP) VIEW_LIBRARY=cwe_top_$* \
	  BLOCK_LEF=$(if $(filter slow,$*),1,0)
	@test -s $@
$(HANDOFF_TOP)/cwe_top.lef: $(HANDOFF_TOP)/cwe_top_slow.lib
	@test -s $@

$(HANDOFF_TOP)/cwe_top_%.sdc: $(HANDOFF_WORK)/stamps/cwe_top.inputs
	@mkdir -p $(@D)
	$(ORFS_TOP) run RUN_SCRIPT=$(ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=cwe_top_sdc_$* \
	  LOG_DIR=$(HANDOFF_LOGS) CORNERS=slow BLOCK_SDC=$(abspath $(HANDOFF_TOP_SDC)) SIGNOFF_MODE=$* HANDOFF_SDC=$@
	@test -s $@

HANDOFF_MADE = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/cwe_slice_shift_$(corner).lib \
	$(HANDOFF_TOP)/cwe_top_$(corner).lib) $(HANDOFF_TOP)/cwe_top.lef \
	$(foreach mode,func shift,$(HANDOFF_SLICE)/cwe_slice_$(mode).sdc $(HANDOFF_TOP)/cwe_top_$(mode).sdc)

# $(call handoff_level,DESIGN,RESULTS) names the files that every level hands off
handoff_level = $(1)/$(1).gds=$(2)/6_final.gds $(1)/$(1).v=$(2)/6_final.v $(1)/$(1)_slow.spef=$(2)/6_final.spef \
	$(foreach mode,func shift,$(1)/$(1)_$(mode).sdc=$(HANDOFF_WORK)/$(1)/$(1)_$(mode).sdc=flow/common/handoff_sdc.tcl) \
	$(1)/$(1)_chains.txt=$(HANDOFF_WORK)/$(1)/$(1)_chains.txt=scripts/handoff_chains.py \
	$(1)/$(1)_gds.txt=$(HANDOFF_WORK)/$(1)/$(1)_gds.txt=scripts/handoff_gds.py

HANDOFF_FILES = $(call handoff_level,cwe_slice,$(SLICE_RESULTS)) $(call handoff_level,cwe_top,$(TOP_RESULTS)) \
	cwe_slice/cwe_slice.lef=$(SLICE_VIEWS)/cwe_slice.lef \
	$(foreach corner,$(HANDOFF_CORNERS),cwe_slice/cwe_slice_$(corner).lib=$(SLICE_VIEWS)/cwe_slice_$(corner).lib \
	  cwe_slice/cwe_slice_shift_$(corner).lib=$(HANDOFF_SLICE)/cwe_slice_shift_$(corner).lib=flow/common/handoff_views.tcl \
	  cwe_top/cwe_top_$(corner).lib=$(HANDOFF_TOP)/cwe_top_$(corner).lib=flow/common/handoff_views.tcl) \
	cwe_top/cwe_top.lef=$(HANDOFF_TOP)/cwe_top.lef=flow/common/handoff_views.tcl \
	$(foreach net,VDD VSS,cwe_slice/cwe_slice_ir_func_$(net).log=$(HANDOFF_SIGNOFF)/cwe_slice/ir/$(net).log \
	  cwe_top/cwe_top_ir_func_$(net).log=$(HANDOFF_SIGNOFF)/cwe_top/ir/$(net).log \
	  cwe_top/cwe_top_ir_shift_$(net).log=$(HANDOFF_SIGNOFF)/cwe_top-shift/ir/$(net).log) \
	cwe_slice/cwe_slice_shift_power.rpt=$(SHIFT_POWER_SLICE_REPORT)

# The kit's extraction rules hold one RC corner, so the typical and fast parasitics are
# links to the one extraction.
HANDOFF_SAME = $(foreach design,cwe_slice cwe_top,$(foreach corner,typ fast, \
	$(design)/$(design)_$(corner).spef=$(design)/$(design)_slow.spef))

# Chains and GDS first: a top whose GDS holds another slice than the one handed off stops
# the target before any view is written.
$(HANDOFF_SLICE)/cwe_slice_chains.txt: FORCE handoff-check
	@mkdir -p $(@D) && rm -f $@
	python3 scripts/handoff_chains.py --netlist $(SLICE_RESULTS)/6_final.v --chains $(SLICE_RESULTS)/scan_chains.json -o $@

$(HANDOFF_TOP)/cwe_top_chains.txt: FORCE handoff-check
	@mkdir -p $(@D) && rm -f $@
	python3 scripts/handoff_chains.py --netlist $(TOP_RESULTS)/6_final.v --chains $(TOP_RESULTS)/scan_chains.json \
	  --slice-netlist $(SLICE_RESULTS)/6_final.v --slice-chains $(SLICE_RESULTS)/scan_chains.json -o $@

$(HANDOFF_SLICE)/cwe_slice_gds.txt: FORCE handoff-check
	@mkdir -p $(@D) && rm -f $@
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(SLICE_RESULTS)/6_final.gds --top cwe_slice -o $@

$(HANDOFF_TOP)/cwe_top_gds.txt: FORCE handoff-check
	@mkdir -p $(@D) && rm -f $@
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(TOP_RESULTS)/6_final.gds --top cwe_top \
	  --block cwe_slice=$(SLICE_RESULTS)/6_final.gds:8 -o $@

HANDOFF_REPORTS = $(foreach design,cwe_slice cwe_top,$(HANDOFF_WORK)/$(design)/$(design)_chains.txt \
	$(HANDOFF_WORK)/$(design)/$(design)_gds.txt)

handoff: handoff-check $(HANDOFF_REPORTS) $(HANDOFF_MADE)
	python3 scripts/handoff_collect.py --dir $(HANDOFF_DIR) --root $(ROOT) --run '$(HANDOFF_RUN)' \
	  $(addprefix --file ,$(HANDOFF_FILES)) $(addprefix --same ,$(HANDOFF_SAME)) \
	  --input $(abspath $(HANDOFF_SLICE_SDC)) --input $(abspath $(HANDOFF_TOP_SDC)) \
	  --input $(SLICE_RESULTS)/scan_chains.json --input $(TOP_RESULTS)/scan_chains.json
