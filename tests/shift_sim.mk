# Shift simulation of the routed slice and top, and the layout targets of both
# levels. They read the layouts as they stand and never ask for a layout step.

TOP_RESULTS ?= $(abspath $(BUILD))/top/results/asap7/cwe_top/base
SHIFT_DIR := $(CI_DIR)/shift_sim

SHIFT_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SHIFT_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.json
SHIFT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SHIFT_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.json

.PHONY: shift-sim-slice
shift-sim-slice: tests/shift_sim.py
	python3 tests/shift_sim.py --design cwe_slice --netlist $(SHIFT_SLICE_NETLIST) \
		--chains $(SHIFT_SLICE_CHAINS) --cells $(KIT)/verilog/stdcell \
		--model tb/models/fakeram7_128x64.sv --work $(SHIFT_DIR)/cwe_slice --threads $(NUM_CORES) \
		--verilator "$(SIM_VERILATE)"

# the top with its eight slices, through the scan sequencer, axi_clk running
.PHONY: shift-sim-top
shift-sim-top: tests/shift_sim.py
	python3 tests/shift_sim.py --design cwe_top --netlist $(SHIFT_TOP_NETLIST) \
		--chains $(SHIFT_TOP_CHAINS) --partition-netlist $(SHIFT_SLICE_NETLIST) \
		--partition-chains $(SHIFT_SLICE_CHAINS) --extra-clock axi_clk=2 --cells $(KIT)/verilog/stdcell \
		--model tb/models/fakeram7_128x64.sv --work $(SHIFT_DIR)/cwe_top --threads $(NUM_CORES) \
		--verilator "$(SIM_VERILATE)"

TARGET_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
TARGET_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
TARGET_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.json
TARGET_TOP_CHAINS ?= $(TOP_RESULTS)/scan_chains.json
TARGET_LEFS = $(wordlist 2,$(words $(SYNTH_LEFS)),$(SYNTH_LEFS)) $(SLICE_WORK)/views/cwe_slice.lef

.PHONY: target-checks
target-checks: scripts/target_checks.py
	python3 scripts/target_checks.py --slice-def $(TARGET_SLICE_DEF) --slice-chains $(TARGET_SLICE_CHAINS) \
		--top-def $(TARGET_TOP_DEF) --top-chains $(TARGET_TOP_CHAINS) \
		$(addprefix --lef ,$(TARGET_LEFS)) $(addprefix --lib ,$(SYNTH_LIBS))
