# Parasitics of the routed top from the open extractor, with the kit's rules and the via
# resistances of the kit's wire values, for the ECO that mends what sign-off reads

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_DEF)

# setRC.tcl gives the cuts in kilohms
set vias 0
foreach line [split [exec cat $::env(PLATFORM_DIR)/setRC.tcl] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
if {!$vias} { error "eco_extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
