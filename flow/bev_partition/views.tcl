# Views of the routed partition for the top: LEF, one corner's timing view and clock latency

# One corner is loaded per session, since with several the fast view takes the
# slow corner's clock-to-output. The SDC has no set_driving_cell, which the
# view would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Parasitics
# Timing sees the extraction only once it is read back as SPEF.
set corner $::env(CORNERS)
set name $::env(VIEWS_CORNER_NAME)
set out $::env(VIEWS_DIR)

# Via resistance
# The extraction rules give the cuts no resistance, and a database need not
# carry one, so the cuts take the platform's estimate values (kilo-ohms
# there, ohms in the database).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$::env(DESIGN_NAME)_$name.spef
read_spef $out/$::env(DESIGN_NAME)_$name.spef

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$name.lib

# Clock latency
# The top's tree clocks the partition's clk pin early by this much, so that
# the partition's registers line up with its own.
set latency [open $out/$::env(DESIGN_NAME)_$name.latency w]
puts $latency [format "%s %.1f" $name [mean_clock_arrival clk $corner]]
close $latency

if {$name eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
