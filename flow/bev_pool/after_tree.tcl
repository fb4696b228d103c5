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

# Partition clock pins
# Each partition's clk pin must lead the top's registers by the partition's
# own insertion delay at the slow corner, so that its registers line up with
# the top's. The spines bring every pin in as early as they can. The latest
# pin then sets the top's registers, unless their own tree is later still, in
# which case the pins are held back to it. Delay pairs in front of a pin or at
# the root of the top's tree make up the difference, each to within half a
# pair. Each pair is legalized before the next is priced, since pairs that
# still overlap show no wire between them.
set latency_file [open $::env(POOL_PARTITION_LATENCY)]
set partition_latency [dict create {*}[read $latency_file]]
close $latency_file
set lead [dict get $partition_latency SS]
set pair_delay 14.0

proc corner_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]
}

set root_net [[[$block findInst u_group0_mux.u_mux] findITerm Y] getNet]
set top_loads [net_loads $root_net]
source $::env(POOL_FLOW)/clock_spine.tcl

# Arrivals on global routes
# On the long spines the placement estimate reads up to 50 ps earlier than a
# global route, so the balance is struck on global routes.
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $lowest-$highest
set routed [routed_clock_figures 3]
estimate_parasitics -placement
set placed [dict create top [mean_clock_arrival clk slow] pclk [mean_clock_arrival pclk slow]]
for {set camera 0} {$camera < 6} {incr camera} {
  dict set placed u_part$camera [pin_arrival u_part$camera/clk slow]
}

set latest 0.0
for {set camera 0} {$camera < 6} {incr camera} {
  set latest [expr {max($latest, [dict get $routed u_part$camera])}]
}
set aim [expr {max($latest, [dict get $routed top] - $lead)}]
set clock_report [open $reports/4_partition_clocks.rpt w]
puts $clock_report [format "global route: top registers %.1f ps, latest partition pin %.1f ps, lead %.1f ps (slow)" \
  [dict get $routed top] $latest $lead]
puts $clock_report [format "aim: partition pins %.1f ps, top registers %.1f ps" $aim [expr {$aim + $lead}]]

# Top registers
set wanted [expr {[dict get $placed top] + $aim + $lead - [dict get $routed top]}]
set added 0
while {[mean_clock_arrival clk slow] < $wanted - $pair_delay / 2 && $added < 20} {
  insert_delay_pair $top_loads [corner_of [[$block findInst u_group0_mux.u_mux] getBBox]] top_clock_delay
  detailed_placement
  estimate_parasitics -placement
  incr added
}
puts $clock_report [format "top registers: %.1f ps routed, %d root delay pairs" [dict get $routed top] $added]

# Partition pins
for {set camera 0} {$camera < 6} {incr camera} {
  set pin u_part$camera/clk
  set wanted [expr {[dict get $placed u_part$camera] + $aim - [dict get $routed u_part$camera]}]
  set added 0
  while {[pin_arrival $pin slow] < $wanted - $pair_delay / 2 && $added < 20} {
    lassign [corner_of [[[$block findInst u_part$camera] findITerm clk] getBBox]] x y
    insert_delay_pair [list [[$block findInst u_part$camera] findITerm clk]] [list $x [expr {$y - 4.0}]] \
      partition_clock_delay_$camera
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts $clock_report [format "%s: %.1f ps routed, %d delay pairs" $pin [dict get $routed u_part$camera] $added]
}

# APB side's tree
# In shift the APB side's registers take shift_clk0 through pclk's mux, beside
# group 0's registers behind their own mux. Their tree is far smaller than
# clk's, so buffers after pclk's mux bring its mean arrival up to clk's, to
# keep the shift clock's spread and the hold of scan hops between the two.
set mux_output [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]
set mux_at [corner_of [[$block findInst u_pclk_mux.u_mux] getBBox]]
set wanted [expr {[dict get $placed pclk] + $aim + $lead - [dict get $routed pclk]}]
set added 0
while {[mean_clock_arrival pclk slow] < $wanted - $pair_delay / 2 && $added < 40} {
  insert_delay_pair [net_loads $mux_output] $mux_at pclk_delay
  detailed_placement
  estimate_parasitics -placement
  incr added
}
puts $clock_report [format "pclk registers: %.1f ps routed, %d delay pairs" [dict get $routed pclk] $added]

# Leads on global routes
set routed [routed_clock_figures 3]
puts $clock_report [format "global route after the pairs: top registers %.1f ps, pclk registers %.1f ps (slow)" \
  [dict get $routed top] [dict get $routed pclk]]
for {set camera 0} {$camera < 6} {incr camera} {
  puts $clock_report [format "  u_part%d/clk %.1f ps, lead %.1f ps" $camera [dict get $routed u_part$camera] \
    [expr {[dict get $routed top] - [dict get $routed u_part$camera]}]]
}
estimate_parasitics -placement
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
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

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
puts $summary [format "hold worst slack %.1f ps before repair, %.1f ps after (both corners)" \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
