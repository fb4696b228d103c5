# Partition clock pins, constraints and timing repair after the tree

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(POOL_FLOW)/clock_delay.tcl

# Constraints after the tree
# Port budgets count from the registers' mean clock arrival, which the SDC
# measures once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
estimate_parasitics -placement

proc pin_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "after_tree.tcl: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Partition clock pins
# Each partition's clk pin must lead the top's registers by the partition's
# own insertion delay at the slow corner, so that its registers line up with
# the top's. The pin is driven from its group's clock mux by a buffer there,
# with repeaters on the long wire. Where the farthest pin cannot come that
# early, buffers at the root of the top's tree hold its registers back, and
# the nearer pins are then held back to their place by delay pairs in front
# of them, each to within 10 ps.
set latency_file [open $::env(POOL_PARTITION_LATENCY)]
set partition_latency [dict create {*}[read $latency_file]]
close $latency_file
set lead [dict get $partition_latency SS]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc corner_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]
}

set root_net [[[$block findInst u_group0_mux.u_mux] findITerm Y] getNet]
set top_loads [net_loads $root_net]

for {set camera 0} {$camera < 6} {incr camera} {
  set group [expr {$camera % 3}]
  set mux [$block findInst u_group${group}_mux.u_mux]
  set driver [odb::dbInst_create $block $driver_master partition_clock_driver_$camera]
  set net [odb::dbNet_create $block partition_clock_net_$camera]
  $net setSigType CLOCK
  [$driver findITerm A] connect [[$mux findITerm Y] getNet]
  [$driver findITerm Y] connect $net
  [[$block findInst u_part$camera] findITerm clk] connect $net
  lassign [corner_of [$mux getBBox]] x y
  $driver setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $driver setPlacementStatus PLACED
}
detailed_placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

set clock_report [open $reports/4_partition_clocks.rpt w]
set latest 0.0
for {set camera 0} {$camera < 6} {incr camera} {
  set latest [expr {max($latest, [pin_arrival u_part$camera/clk slow])}]
}
set top_before [mean_clock_arrival clk slow]
set added 0
while {[mean_clock_arrival clk slow] - $lead < $latest - 5.0 && $added < 20} {
  set root_location [corner_of [[$block findInst u_group0_mux.u_mux] getBBox]]
  insert_delay_pair $top_loads $root_location top_clock_delay
  estimate_parasitics -placement
  incr added
}
set top_arrival [mean_clock_arrival clk slow]
set target [expr {$top_arrival - $lead}]
puts $clock_report [format "top registers: mean clk arrival %.1f ps before, %.1f ps after %d root delay pairs (slow)" \
  $top_before $top_arrival $added]
puts $clock_report [format "partition pins: latest %.1f ps as driven, aim at %.1f ps" $latest $target]
for {set camera 0} {$camera < 6} {incr camera} {
  set pin u_part$camera/clk
  set before [pin_arrival $pin slow]
  set added 0
  while {[pin_arrival $pin slow] < $target - 10.0 && $added < 20} {
    lassign [corner_of [[[$block findInst u_part$camera] findITerm clk] getBBox]] x y
    insert_delay_pair [list [[$block findInst u_part$camera] findITerm clk]] [list $x [expr {$y - 4.0}]] \
      partition_clock_delay_$camera
    estimate_parasitics -placement
    incr added
  }
  puts $clock_report [format "%s: %.1f ps before, %.1f ps after %d delay pairs (slow); %.1f ps (fast)" \
    $pin $before [pin_arrival $pin slow] $added [pin_arrival $pin fast]]
}

# APB side's tree
# In shift the APB side's registers take shift_clk0 through pclk's mux, beside
# group 0's registers behind their own mux. Their tree is far smaller than
# clk's, so buffers after pclk's mux bring its mean arrival up to clk's, to
# keep the shift clock's spread and the hold of scan hops between the two.
set mux_output [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]
set mux_at [corner_of [[$block findInst u_pclk_mux.u_mux] getBBox]]
set before [mean_clock_arrival pclk slow]
set added 0
while {[mean_clock_arrival pclk slow] < $top_arrival - 10.0 && $added < 40} {
  insert_delay_pair [net_loads $mux_output] $mux_at pclk_delay
  estimate_parasitics -placement
  incr added
}
puts $clock_report [format "pclk registers: %.1f ps before, %.1f ps after %d delay pairs (slow); %.1f ps (fast)" \
  $before [mean_clock_arrival pclk slow] $added [mean_clock_arrival pclk fast]]
puts $clock_report [format "clk registers: %.1f ps (fast)" [mean_clock_arrival clk fast]]
close $clock_report

# Scan segments by clock leaf
source $::env(POOL_FLOW)/scan_reorder.tcl
detailed_placement

# Tree figures before repair
estimate_parasitics -placement
report_clock_skew -setup -scenes slow -digits 1 > $reports/4_clock_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/4_clock_skew.rpt
report_tns -digits 1
report_wns -digits 1

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
set latency [open $reports/4_clock_latency.rpt w]
foreach scene {slow fast} {
  puts $latency [format "%s: mean clk arrival at the top's registers %.1f ps" $scene [mean_clock_arrival clk $scene]]
  for {set camera 0} {$camera < 6} {incr camera} {
    puts $latency [format "%s: u_part%d/clk %.1f ps" $scene $camera [pin_arrival u_part$camera/clk $scene]]
  }
}
close $latency
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/4_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/4_hold_paths.rpt
set summary [open $reports/4_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold worst slack %.1f ps (both corners)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
