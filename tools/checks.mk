# Simulator commands of the project's own checks

POPPY ?= poppy

# the top's RTL and models, as the bench lists them, less the bench itself
RESET_X_FILES ?= $(filter-out tb/cwe_tb%,$(shell grep -v '^\s*#' tb/files.f))
RESET_X_DIR := $(CI_DIR)/reset_x

.PHONY: reset-x
reset-x: tests/reset_x_tb.sv
	@mkdir -p $(RESET_X_DIR)
	@echo "four-state reset of cwe_top, log in $(RESET_X_DIR)/reset_x.log"
	@$(POPPY) sim $(RESET_X_FILES) tests/reset_x_tb.sv --top reset_x_tb --seed 1 \
		--threads $(NUM_CORES) > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
	grep -E '^(X at|reset-x)' $(RESET_X_DIR)/reset_x.log; \
	if [ $$status -ne 0 ] || ! grep -q '^reset-x: PASS' $(RESET_X_DIR)/reset_x.log; then \
		echo "reset-x: failed, simulator exit $$status"; exit 1; \
	fi
