# Parasitics of the routed top for flat timing and the hand-off

# OpenROAD extracts the final database as sign-off does (extract_routed.tcl).
# The extraction rules hold one corner, so one extraction serves SS, TT and
# FF, written under each corner's name beside the partition's.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(POOL_FLOW)/extract_routed.tcl
set spef_file $::env(POOL_FINAL_DIR)/$::env(DESIGN_NAME)_SS.spef
routed_spef $spef_file
foreach corner {TT FF} {
  file copy -force $spef_file $::env(POOL_FINAL_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
