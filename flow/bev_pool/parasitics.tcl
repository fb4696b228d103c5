# Parasitics of the routed top for flat timing

# The extraction rules hold one corner, so one extraction serves SS, TT and
# FF, written under each corner's name beside the partition's.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Via resistance
# As for the partition's views: the cuts take the platform's estimate values
# (kilo-ohms there, ohms in the database).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
  write_spef $::env(POOL_FINAL_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
