# Flat timing of the routed top with the eight routed slices, one mode and corner a session

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACRO_LIBS ?= $(LIB_DIR)/fakeram7_128x64.lib

FLAT_DIR ?= $(abspath $(BUILD))/flat
FLAT_SCRIPT := flow/top/flat_timing.tcl
FLAT_TOP_RESULTS ?= $(abspath $(BUILD))/top/results/asap7/cwe_top/base
FLAT_SLICE_RESULTS ?= $(abspath $(BUILD))/slice/results/asap7/cwe_slice/base
FLAT_SLICE_REPORTS ?= $(abspath $(BUILD))/slice/reports/asap7/cwe_slice/base
FLAT_SLICE_VIEWS ?= $(abspath $(BUILD))/slice/views

FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/cwe_top.sdc
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 3600

# the kit's LVT and SLVT cells at one corner (SS or FF), then the SRAM
flat_libs = $(foreach vt,LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/flat_$(mode)_$(corner).rpt))
FLAT_SLICE_TIMING := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	$(FLAT_SLICE_REPORTS)/7_timing_$(mode)_$(corner).rpt))

FORCE:

# port budget references
# Sign-off picks the register nearest the mean clock arrival in openroad, with the slices by their
# Liberty views and the open extractor's parasitics of the layout. The nearest registers lie within
# 0.01 ps of each other, so these sessions read the layout in the same way. The router's shell or
# its parasitics pick other registers.
FLAT_EXTRACTOR ?= $(shell command -v openroad)
FLAT_REFERENCE_SCRIPT := flow/top/flat_reference.tcl
FLAT_REFERENCE_SPEF := $(FLAT_DIR)/cwe_top_extracted.spef
FLAT_TOP_DEF ?= $(FLAT_TOP_RESULTS)/6_final.def
FLAT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
FLAT_SC_LEFS = $(foreach vt,L R SL SRAM,$(FLAT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_MACRO_LEFS = $(FLAT_LEF_DIR)/fakeram7_128x64.lef $(FLAT_SLICE_VIEWS)/cwe_slice.lef
FLAT_TECH_LEF = $(FLAT_LEF_DIR)/asap7_tech_1x_201209.lef
FLAT_VIEW_slow = $(FLAT_SLICE_VIEWS)/cwe_slice_slow.lib
FLAT_VIEW_fast = $(FLAT_SLICE_VIEWS)/cwe_slice_fast.lib

$(FLAT_DIR)/extract.inputs: FORCE
	@mkdir -p $(@D) && { sha256sum $(FLAT_TOP_DEF) $(FLAT_TECH_LEF) $(FLAT_SC_LEFS) $(FLAT_MACRO_LEFS) \
	  flow/top/eco_extract.tcl $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  2>&1; echo '$(FLAT_EXTRACTOR)'; } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# one extraction serves both corners, as the kit has one set of rules
$(FLAT_REFERENCE_SPEF): $(FLAT_DIR)/extract.inputs
	@echo "extraction of cwe_top for the port budget references, log in $(FLAT_DIR)/extract.log"
	@rm -f $@
	@test -n "$(FLAT_EXTRACTOR)" || { echo "flat timing: no openroad for the extraction"; exit 1; }
	@TECH_LEF=$(FLAT_TECH_LEF) SC_LEF="$(FLAT_SC_LEFS)" ADDITIONAL_LEFS="$(FLAT_MACRO_LEFS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  ECO_DEF=$(FLAT_TOP_DEF) ECO_SPEF=$@.new \
	  timeout $(FLAT_TIMEOUT) $(FLAT_EXTRACTOR) -no_splash -no_init -threads $(FLAT_THREADS) -exit \
	  flow/top/eco_extract.tcl > $(FLAT_DIR)/extract.log 2>&1 && [ -s $@.new ] && mv $@.new $@ || \
	  { echo "flat timing: the extraction failed"; tail -n 5 $(FLAT_DIR)/extract.log; exit 1; }

$(FLAT_DIR)/reference.inputs: FORCE
	@mkdir -p $(@D) && { sha256sum $(FLAT_SDC) $(FLAT_REFERENCE_SCRIPT) /opt/signoff/sdc.tcl \
	  $(FLAT_LIBS_slow) $(FLAT_LIBS_fast) $(FLAT_VIEW_slow) $(FLAT_VIEW_fast) 2>&1; } > $@.new && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# $(call flat_reference,MODE,CORNER)
define flat_reference
$(FLAT_DIR)/flat_reference_$(1)_$(2).txt: $(FLAT_DIR)/reference.inputs $(FLAT_REFERENCE_SPEF)
	@echo "port budget references of cwe_top, $(1) mode at $(2), log in $(FLAT_DIR)/flat_reference_$(1)_$(2).log"
	@rm -f $$@
	@SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2)) $$(FLAT_VIEW_$(2))" \
	  FLAT_LEFS="$(FLAT_TECH_LEF) $(FLAT_SC_LEFS) $(FLAT_MACRO_LEFS)" FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	  FLAT_REFERENCE_SPEF=$(FLAT_REFERENCE_SPEF) FLAT_SDC=$(FLAT_SDC) FLAT_REFERENCE=$$@ \
	  timeout $(FLAT_TIMEOUT) $(FLAT_EXTRACTOR) -no_splash -no_init -threads $(FLAT_THREADS) -exit \
	  $(FLAT_REFERENCE_SCRIPT) > $(FLAT_DIR)/flat_reference_$(1)_$(2).log 2>&1; \
	status=$$$$?; if [ $$$$status -eq 0 ] && [ -s $$@ ]; then exit 0; fi; \
	echo "port budget references $(1) $(2): the session ended with exit $$$$status"; \
	grep '^flat reference:' $(FLAT_DIR)/flat_reference_$(1)_$(2).log || tail -n 5 $(FLAT_DIR)/flat_reference_$(1)_$(2).log; \
	rm -f $$@; exit 1
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_reference,$(mode),$(corner)))))

# A missing input only changes the digest, so the session still runs and its report names the file.
$(FLAT_DIR)/flat.inputs: FORCE
	@mkdir -p $(@D) && { sha256sum $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
	  $(FLAT_SDC) $(FLAT_SCRIPT) $(FLAT_LIBS_slow) $(FLAT_LIBS_fast) $(FLAT_SLICE_TIMING) 2>&1; \
	  echo '$(FLAT_THREADS)'; } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The session ends with exit 1 after writing a failing report, which is a result and is kept.
# Any other end, a time-out included, fails the rule and leaves no report.
# $(call flat_timing,MODE,CORNER)
define flat_timing
$(FLAT_DIR)/flat_$(1)_$(2).rpt: $(FLAT_DIR)/flat.inputs $(FLAT_DIR)/flat_reference_$(1)_$(2).txt
	@echo "flat timing of cwe_top, $(1) mode at $(2), log in $(FLAT_DIR)/flat_$(1)_$(2).log"
	@rm -f $$@
	@SIGNOFF_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SDC) \
	  FLAT_SLICE_REPORT=$(FLAT_SLICE_REPORTS)/7_timing_$(1)_$(2).rpt FLAT_REPORT=$$@ \
	  FLAT_REFERENCE=$(FLAT_DIR)/flat_reference_$(1)_$(2).txt \
	  timeout $(FLAT_TIMEOUT) $$(TIMING_SHELL) $(FLAT_SCRIPT) > $(FLAT_DIR)/flat_$(1)_$(2).log 2>&1; \
	status=$$$$?; verdict=$$$$(tail -n 1 $$@ 2>/dev/null); \
	if [ $$$$status -eq 0 ] && [ "$$$$verdict" = "result: pass" ]; then exit 0; fi; \
	if [ $$$$status -eq 1 ] && [ "$$$${verdict#result: fail}" != "$$$$verdict" ]; then exit 0; fi; \
	echo "flat timing $(1) $(2): the session ended with exit $$$$status before its verdict"; \
	tail -n 5 $(FLAT_DIR)/flat_$(1)_$(2).log; exit 1
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))

# Two sessions at most run side by side: shift waits for func at the same corner.
$(foreach corner,$(FLAT_CORNERS),$(eval $(FLAT_DIR)/flat_shift_$(corner).rpt: | $(FLAT_DIR)/flat_func_$(corner).rpt))
$(foreach corner,$(FLAT_CORNERS),$(eval $(FLAT_DIR)/flat_reference_shift_$(corner).txt: | \
	$(FLAT_DIR)/flat_reference_func_$(corner).txt))

# Every report must exist and end in a pass.
define flat_verdict
@failed=0; \
for report in $(FLAT_REPORTS); do \
  if [ ! -s $$report ]; then echo "$$report: missing"; failed=1; continue; fi; \
  grep -E '^  (func|shift) +(slow|fast) ' $$report; \
  verdict=$$(tail -n 1 $$report); echo "  $$(basename $$report): $$verdict"; \
  [ "$$verdict" = "result: pass" ] || failed=1; \
done; \
if [ $$failed -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
echo "flat timing: pass"
endef

.PHONY: flat-timing flat-timing-summary
flat-timing: $(FLAT_REPORTS)
	$(flat_verdict)

flat-timing-summary:
	$(flat_verdict)
