# Setup and hold of the final top, on the parasitics that OpenROAD extracted

# The flow's own final report times the router's extraction, which reads the
# long wires over the partitions faster than sign-off does (run
# bev_pool-extraction-1). This session reads the final parasitics
# (parasitics.tcl) at every loaded corner, and writes the worst setup and
# hold in func in the final report's keys, for the routed slack check.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner_names {slow SS typical TT fast FF}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(POOL_FINAL_DIR)/$::env(DESIGN_NAME)_[dict get $corner_names $corner].spef
}
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slack {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "final_timing.tcl: no $side path"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set setup [worst_slack max]
set hold [worst_slack min]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set out [open $::env(POOL_FINAL_TIMING) w]
puts $out [format "{\"finish__timing__setup__ws\": %.4f, \"finish__timing__hold__ws\": %.4f}" $setup $hold]
close $out
puts [format "final timing: setup %.1f ps, hold %.1f ps" $setup $hold]
