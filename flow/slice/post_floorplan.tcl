# Scan flops in place of the plain ones, enable on scan_en
source [file join [file dirname [info script]] ../common/scan_swap.tcl]
scan_swap scan_en
