# Placement reports: timing, utilization, channels and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(PARTITION_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing
# Setup at the slow corner and hold at the fast one, with ideal clocks.
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 2000 -format end -digits 1 \
  > $reports/place_setup_ends.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Utilization
# Cells, taps and macros over the core, as the floorplan was sized.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Channel contents
set channel_cells {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    set at [$inst getBBox]
    if {[$at xMin] >= [$box xMin] && [$at xMax] <= [$box xMax]
        && [$at yMin] >= [$box yMin] && [$at yMax] <= [$box yMax]} {
      dict incr channel_cells [regsub {_ASAP7_75t_\w+$} $master ""]
    }
  }
}

# Congestion
# A global route of the placed cells, clock nets included, shows the overflow
# that routing will meet.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/place_congestion.rpt \
  -verbose

write_def $reports/3_place.def

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" $setup_wns $setup_tns]
puts $summary [format "hold worst slack %.1f ps (fast corner, ideal clocks)" $hold_wns]
puts $summary [format "cells %d, cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
  $cells $cell_area $tap_area $macro_area $core_area]
puts $summary [format "utilization %.1f%%, SLVT %.1f%% of cells" $utilization [expr {100.0 * $slvt / $cells}]]
puts $summary "channel cells: $channel_cells"
close $summary
