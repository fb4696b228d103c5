# Partition and pclk clock pins on global routes

# The clock tree step struck its balance on global routes of the placement
# before timing repair, which has moved cells since. Global routes price the
# clock wires again, and delay pairs at the root of the top's tree, in front
# of each partition pin and after pclk's mux bring every lead back to the
# partition's insertion delay, each to within half a pair. The aim is set on
# the first pass and kept, or each pass would chase the latest reading
# upwards. The stage's own global route then routes the result.
set block [ord::get_db_block]
source $::env(POOL_FLOW)/clock_delay.tcl
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

proc pin_place {inst_name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 4.0}]
}

set latency_file [open $::env(POOL_PARTITION_LATENCY)]
set lead [dict get [dict create {*}[read $latency_file]] SS]
close $latency_file
set pair_delay 14.0
set report [open $::env(REPORTS_DIR)/5_partition_clocks.rpt w]

# The top's tree hangs from group 0's mux beside that group's spine root.
proc top_loads {} {
  set net [[[[ord::get_db_block] findInst u_group0_mux.u_mux] findITerm Y] getNet]
  set loads {}
  foreach load [net_loads $net] {
    if {[[$load getInst] getName] ne "spine_root_0"} {
      lappend loads $load
    }
  }
  return $loads
}

for {set pass 0} {$pass < 3} {incr pass} {
  set routed [routed_clock_figures 3]
  set top_arrival [dict get $routed top]
  set latest 0.0
  for {set camera 0} {$camera < 6} {incr camera} {
    set latest [expr {max($latest, [dict get $routed u_part$camera])}]
  }
  if {$pass == 0} {
    set aim [expr {max($latest, $top_arrival - $lead)}]
  }
  puts $report [format "pass %d: top registers %.1f ps, latest pin %.1f ps (slow), pins aim at %.1f ps" \
    $pass $top_arrival $latest $aim]
  set added 0

  # Top registers
  set count [expr {round(($aim + $lead - $top_arrival) / $pair_delay)}]
  puts $report [format "  top registers, %d delay pairs" [expr {max($count, 0)}]]
  for {set k 0} {$k < $count} {incr k} {
    insert_delay_pair [top_loads] [pin_place u_group0_mux.u_mux Y] top_clock_delay
    incr added
  }

  # Partition pins
  for {set camera 0} {$camera < 6} {incr camera} {
    set count [expr {round(($aim - [dict get $routed u_part$camera]) / $pair_delay)}]
    puts $report [format "  u_part%d/clk %.1f ps, %d delay pairs" $camera [dict get $routed u_part$camera] \
      [expr {max($count, 0)}]]
    for {set k 0} {$k < $count} {incr k} {
      insert_delay_pair [list [[$block findInst u_part$camera] findITerm clk]] [pin_place u_part$camera clk] \
        partition_clock_delay_$camera
      incr added
    }
  }

  # APB side's registers
  set count [expr {round(($aim + $lead - [dict get $routed pclk]) / $pair_delay)}]
  puts $report [format "  pclk registers %.1f ps, %d delay pairs" [dict get $routed pclk] [expr {max($count, 0)}]]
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

# Leads and hold before the stage's repair
set routed [routed_clock_figures 3]
puts $report [format "after: top registers %.1f ps, pclk registers %.1f ps (slow)" \
  [dict get $routed top] [dict get $routed pclk]]
for {set camera 0} {$camera < 6} {incr camera} {
  puts $report [format "  u_part%d/clk %.1f ps, lead %.1f ps" $camera [dict get $routed u_part$camera] \
    [expr {[dict get $routed top] - [dict get $routed u_part$camera]}]]
}
puts $report [format "hold worst slack %.1f ps before repair (both corners)" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
