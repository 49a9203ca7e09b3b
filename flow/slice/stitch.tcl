# Chains by location after the first global placement
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
scan_stitch $::env(SCAN_CHAIN_FILE) $::env(SCAN_MAX_CHAIN_LENGTH)
