# Abstract of the placed partition for the top: LEF and one corner's timing view

# One corner is loaded per session, since with several the fast view takes the
# slow corner's clock-to-output. The SDC has no set_driving_cell, which the
# view would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set out $::env(ABSTRACT_DIR)
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
