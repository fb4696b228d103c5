# Placement reports: timing, strip regions and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(POOL_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing
# Setup at the slow corner and hold at the fast one, with ideal clocks.
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 3000 -format end -digits 1 \
  > $reports/place_setup_ends.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Cells and utilization
# Standard cells over the rows that hold them, so the partitions and the
# removed channel rows do not count.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Placement by band
# Cell area in the strip, in the channel between the rows and in the north
# margin, which only the upper row's wires should need.
set lower [[$block findInst u_part0] getBBox]
set upper [[$block findInst u_part3] getBBox]
set bands [list strip [$lower yMin] middle_channel [$upper yMin] north_margin [[$block getDieArea] yMax]]
set band_area [dict create]
set band_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set y [[$inst getBBox] yMin]
  foreach {band top} $bands {
    if {$y < $top} {
      dict incr band_cells $band
      dict set band_area $band [expr {([dict exists $band_area $band] ? [dict get $band_area $band] : 0.0)
        + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
      break
    }
  }
}
set placement [open $reports/place_bands.rpt w]
foreach {band top} $bands {
  if {[dict exists $band_cells $band]} {
    puts $placement [format "%-15s %6d cells %9.1f um2" $band [dict get $band_cells $band] [dict get $band_area $band]]
  } else {
    puts $placement [format "%-15s %6d cells %9.1f um2" $band 0 0.0]
  }
}
close $placement

# Congestion
# A global route of the placed cells shows the overflow that routing will meet.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/place_congestion.rpt -verbose

write_def $reports/3_place.def

# Timing on the global routes
# The same checks with wires priced by the layers that global routing gave
# them, as a check on the placement estimate.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_grt_setup_paths.rpt
set routed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set routed_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" $setup_wns $setup_tns]
puts $summary [format "hold worst slack %.1f ps (fast corner, ideal clocks)" $hold_wns]
puts $summary [format "on global routes: setup WNS %.1f ps, TNS %.1f ps (slow corner)" $routed_wns $routed_tns]
puts $summary [format "cells %d, cell area %.1f um2, taps %.1f um2, rows %.1f um2, row utilization %.1f%%" \
  $cells $cell_area $tap_area $row_area [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
close $summary
