# Tool commands of the CI checks: laypnr's Tcl shell, and the equivalence
# proof of the slice by gatesyn's reference and eqcheck

ROUTER_SHELL = $(LAYPNR) -exit -no_init -no_splash -threads $(NUM_CORES)

EQCHECK ?= eqcheck
EQCHECK_WALL ?= 1800
EQ_DIR ?= $(CI_DIR)/cwe_slice/equivalence
EQ_NETLIST ?= $(SLICE_NETLIST)
EQ_LIBS = $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

# The RTL stitches no chain, so scan_out is left out on both sides, and the
# proof covers the functional mode, with scan_en held low.
EQ_REF_OPTIONS = --top cwe_slice --remove-port scan_out
EQ_JOB_OPTIONS = --top cwe_slice --remove-port scan_out --clock clk --constant scan_en=0

$(EQ_DIR)/reference.inputs: FORCE
	@$(call digest,$(RTL_FILES) $(EQ_LIBS),$(EQ_REF_OPTIONS))

$(EQ_DIR)/in/reference.v: $(EQ_DIR)/reference.inputs
	@mkdir -p $(@D)
	@echo "reference of cwe_slice, log in $(EQ_DIR)/reference.log"
	@$(GATESYN) ref $(EQ_REF_OPTIONS) $(addprefix --lib ,$(EQ_LIBS)) \
		--findings $(EQ_DIR)/reference.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1

# the synthesis stages guide the search; eqcheck believes nothing in them
$(EQ_DIR)/in/stages: $(SYNTH_DIR)/cwe_slice.v
	@mkdir -p $(@D)
	@rm -rf $@ && cp -r $(SYNTH_DIR)/cwe_slice.stages $@

# eqcheck refuses a path through a symbolic link and inputs in the folder
# it runs in, so it runs in the real folder with its inputs in in/.
.PHONY: equivalence-slice
equivalence-slice: $(EQ_NETLIST) $(EQ_DIR)/in/reference.v $(EQ_DIR)/in/stages tools/eqcheck_job.py
	@echo "equivalence of $(EQ_NETLIST) with the RTL of cwe_slice, log in $(EQ_DIR)/eqcheck.out"
	@real=$$(realpath $(EQ_DIR)) && python3 tools/eqcheck_job.py --dir $$real --netlist $(EQ_NETLIST) \
		$(EQ_JOB_OPTIONS) $(addprefix --lib ,$(EQ_LIBS)) --threads $(NUM_CORES) --wall $(EQCHECK_WALL)
	@cd $$(realpath $(EQ_DIR)) && rm -f eqcheck.out eqcheck.log report.json || exit 1; \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: //'; \
	if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then \
		echo "equivalence-slice: no proof, eqcheck exit $$status"; exit 1; \
	fi
