# Routed parasitics at every loaded corner

# Supply layers
# The platform gives M8 and M9 no resistance. They take the extraction
# rules' values, as in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Via resistance
# The extraction rules give the cuts no resistance, so the cuts take the
# platform's estimate values (kilo-ohms there, ohms in the database).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file

# Extraction
# The rules hold one corner, so one extraction serves SS, TT and FF. Timing
# sees it only once it is read back, and each corner reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
