# Partition and pclk clock pins on global routes

# On global routes the top's tree reads about 100 ps slower at SS than on the
# placement estimate that the clock tree step balanced with, and the
# partitions' clk pins only about 40 ps slower, so the partitions would lead
# by some 300 ps and hold from partition to top would miss by 90 ps. A first
# global route prices the clock wires, and buffers in front of each pin bring
# its lead back to the partition's insertion delay, and pclk's tree back to
# clk's. The stage's own global route then routes the result.
set block [ord::get_db_block]
source $::env(POOL_FLOW)/clock_delay.tcl
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

proc pin_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock_balance_routed.tcl: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc pin_place {inst_name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 4.0}]
}

set latency_file [open $::env(POOL_PARTITION_LATENCY)]
set lead [dict get [dict create {*}[read $latency_file]] SS]
close $latency_file
set pair_delay 25.0
set report [open $::env(REPORTS_DIR)/5_partition_clocks.rpt w]

for {set pass 0} {$pass < 3} {incr pass} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set top_arrival [mean_clock_arrival clk slow]
  set target [expr {$top_arrival - $lead}]
  puts $report [format "pass %d: top registers %.1f ps (slow), partition pins aim at %.1f ps" \
    $pass $top_arrival $target]
  set added 0
  for {set camera 0} {$camera < 6} {incr camera} {
    set pin u_part$camera/clk
    set arrival [pin_arrival $pin slow]
    set count [expr {int(($target - $arrival) / $pair_delay)}]
    puts $report [format "  %s %.1f ps, %d delay pairs" $pin $arrival [expr {max($count, 0)}]]
    for {set k 0} {$k < $count} {incr k} {
      insert_delay_pair [list [[$block findInst u_part$camera] findITerm clk]] [pin_place u_part$camera clk] \
        partition_clock_delay_$camera
      incr added
    }
  }
  set pclk_arrival [mean_clock_arrival pclk slow]
  set count [expr {int(($top_arrival - $pclk_arrival) / $pair_delay)}]
  puts $report [format "  pclk registers %.1f ps, %d delay pairs" $pclk_arrival [expr {max($count, 0)}]]
  set mux_output [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]
  for {set k 0} {$k < $count} {incr k} {
    insert_delay_pair [net_loads $mux_output] [pin_place u_pclk_mux.u_mux Y] pclk_delay
    incr added
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}
close $report
