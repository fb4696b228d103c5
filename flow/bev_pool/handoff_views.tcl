# Hand-off views of the routed engine: one corner's timing view, and the LEF

# One corner is loaded per session, since with several the fast view takes the
# slow corner's clock-to-output. The SDC is the functional one without
# set_driving_cell, which the view would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics of the final database
read_spef $::env(HANDOFF_SPEF)

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set corner $::env(CORNERS)
set name $::env(HANDOFF_CORNER_NAME)
set out $::env(HANDOFF_DIR)
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$name.lib

if {$name eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
