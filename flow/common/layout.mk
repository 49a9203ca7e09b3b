# Stage machinery shared by the slice and top layouts. A level names its
# files by its prefix: LEVEL_WORK, LEVEL_RESULTS, LEVEL_STAMPS, LEVEL_CONFIG,
# LEVEL_ORFS_VARIABLES, LEVEL_COMMON and LEVEL_GENERATED.

# A stamp's time moves only when the digest of its inputs changes, so a
# stage is redone for a change of content and never for a touch.
# A missing input fails the stamp.
digest = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The layouts of record were made with eight threads a stage, and the placer, the tree
# builder and the router repeat a result only at the same count, so synthesis and every
# layout stage of both levels run at LAYOUT_THREADS, whatever NUM_CORES or -j say.
LAYOUT_THREADS := 8

# ORFS runs one step per call, by its do- targets, so that our rules alone
# decide what is redone. The -o options keep it from ever synthesizing.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$($(1)_CONFIG) WORK_HOME=$($(1)_WORK) $($(1)_ORFS_VARIABLES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(FLOW_TOOLS) \
	-o $($(1)_RESULTS)/1_2_yosys.v -o $($(1)_RESULTS)/1_2_yosys.sdc

# $(call layout_stamp,LEVEL,NAME,UPSTREAM FILES,OWN INPUTS,WORDS)
define layout_stamp
$($(1)_STAMPS)/$(2).inputs: FORCE | $(addprefix $($(1)_RESULTS)/,$(3)) $($(1)_GENERATED) $($(1)_COMMON)
	@$$(call digest,$(addprefix $($(1)_RESULTS)/,$(3)) $($(1)_COMMON) $(4),$(5))
endef

# $(call layout_step,LEVEL,STEP,UPSTREAM FILES,OWN INPUTS)
define layout_step
$(call layout_stamp,$(1),$(2),$(3),$(4),$(LAYOUT_DONT_USE))

$($(1)_RESULTS)/$(2).odb: $($(1)_STAMPS)/$(2).inputs
	$$(call orfs,$(1)) do-$(2)
endef

# $(call layout_inputs,LEVEL,NETLIST,CONSTRAINTS) copies both only when their content differs
define layout_inputs
$($(1)_RESULTS)/1_2_yosys.v: $(2)
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@

$($(1)_RESULTS)/1_2_yosys.sdc: $(3)
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || cp $$< $$@
endef
