# Parasitics of the routed top, extracted by OpenROAD from its DEF

# Sign-off extracts the top this way: the DEF over the technology's, the
# cells' and the partition's LEFs, the cuts with the platform's estimate
# resistances, and the platform's extraction rules. The router's own
# extraction of the same layout read the long wires over the partitions and
# the spine's wide wires faster, by up to 30 ps on the worst paths (run
# bev_pool-extraction-1), so the top's ECO and final parasitics come from
# here. The router's sessions call this script through extract_routed.tcl.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
