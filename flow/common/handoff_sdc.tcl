# Constraints of one mode (SIGNOFF_MODE) as the timer holds them on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the registers' mean clock arrival on these
# parasitics, so the written file names the reference pins that this layout gives.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

write_sdc -digits 4 $::env(HANDOFF_SDC)
