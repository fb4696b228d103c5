# Routed ECO on the top, first step: the clock's balance on routed wires

# The tree step strikes the balance between the top's registers and the
# partitions' registers on global routes, with the partition's insertion
# delay from its views. On the routed and extracted top the balance had
# drifted (runs flat-timing-6 and edge-offsets-6, SS, mean of early and late
# arrival): the top's registers came in at 488.5 ps, 47 ps earlier than the
# global routes had them, and the partitions' registers 39 to 62 ps after
# them. Port budgets count from the mean arrival of every register, so flat
# timing moved them that much later than sign-off, and the shift clock's
# spread grew by the same amount.
#
# This step reads the routed database and its extraction, made as sign-off
# extracts it (ECO_SPEF), and takes delay pairs out in front of each
# partition pin, or puts pairs in at the root of the top's tree and after
# pclk's mux, until each partition's
# registers stand POOL_ECO_PARTITION_LAG behind the top's and pclk's registers
# with the top's, each to within half a pair. The partition's registers are
# its pin's arrival plus its views' insertion delay, and POOL_ECO_PIN_SLEW_LEAD
# for the slew at its pin, which the views take as an ideal edge.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(POOL_FLOW)/clock_delay.tcl

set spef_file $::env(OBJECTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
source $::env(POOL_FLOW)/eco_parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]

set latency_file [open $::env(POOL_PARTITION_LATENCY)]
set lead [expr {[dict get [dict create {*}[read $latency_file]] SS] + $::env(POOL_ECO_PIN_SLEW_LEAD)}]
close $latency_file
set lag $::env(POOL_ECO_PARTITION_LAG)

# Delay pairs
# A pair is two inverters, a_K and b_K, whose output net has a single load.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc pair_delay {first second} {
  expr {[pin_arrival [$second getName]/Y slow] - [pin_arrival [$first getName]/A slow]}
}

# The pairs in front of a partition pin, the pin's own first: {a b delay}
proc pin_pairs {camera} {
  set block [ord::get_db_block]
  set net [[[$block findInst u_part$camera] findITerm clk] getNet]
  set pairs {}
  while 1 {
    set second [driver_of $net]
    if {$second eq "NULL" || ![regexp "^partition_clock_delay_${camera}_b_(\\d+)\$" [$second getName] -> k]} {
      break
    }
    set first [$block findInst partition_clock_delay_${camera}_a_$k]
    if {$first eq "NULL" || [[[$first findITerm Y] getNet] getName] ne [[[$second findITerm A] getNet] getName]} {
      error "eco_clock.tcl: [$second getName] is not behind its own a_$k"
    }
    lappend pairs [list $first $second [pair_delay $first $second]]
    set net [[$first findITerm A] getNet]
  }
  return $pairs
}

# The pairs after a mux's output, the mux's own first: {a b delay}
proc root_pairs {mux prefix} {
  set block [ord::get_db_block]
  set net [[[$block findInst $mux] findITerm Y] getNet]
  set pairs {}
  while 1 {
    set first {}
    foreach load [net_loads $net] {
      if {[regexp "^${prefix}_a_(\\d+)\$" [[$load getInst] getName] -> k]} {
        set first [$load getInst]
      }
    }
    if {$first eq ""} {
      break
    }
    set second [$block findInst ${prefix}_b_$k]
    if {$second eq "NULL"} {
      error "eco_clock.tcl: [$first getName] has no b_$k"
    }
    lappend pairs [list $first $second [pair_delay $first $second]]
    set net [[$second findITerm Y] getNet]
  }
  return $pairs
}

# Takes a pair out: the loads of its output go to the net at its input.
proc remove_pair {pair} {
  lassign $pair first second
  set source [[$first findITerm A] getNet]
  set middle [[$first findITerm Y] getNet]
  set output [[$second findITerm Y] getNet]
  foreach load [net_loads $output] {
    $load disconnect
    $load connect $source
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
}

proc mean_delay {pairs} {
  if {![llength $pairs]} {
    return 0.0
  }
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 2]}]
  }
  expr {$sum / [llength $pairs]}
}

# Figures before, at SS on the routed wires (mean of early and late)
set top [mean_clock_arrival clk slow]
set pclk [mean_clock_arrival pclk slow]
set top_pairs [root_pairs u_group0_mux.u_mux top_clock_delay]
set pclk_pairs [root_pairs u_pclk_mux.u_mux pclk_delay]
set top_pair [mean_delay $top_pairs]
if {$top_pair <= 0.0} {
  error "eco_clock.tcl: no delay pair at the root of the top's tree to price one by"
}
puts [format "eco: clock before: top registers %.1f ps (%d root pairs of %.1f ps), pclk registers %.1f ps (%d pairs), lead %.1f ps" \
  $top [llength $top_pairs] $top_pair $pclk [llength $pclk_pairs] $lead]
set floor 0.0
for {set camera 0} {$camera < 6} {incr camera} {
  set pin [pin_arrival u_part$camera/clk slow]
  set pairs [pin_pairs $camera]
  set spare 0.0
  foreach pair $pairs {
    set spare [expr {$spare + [lindex $pair 2]}]
  }
  dict set pins $camera [list $pin $pairs]
  set floor [expr {max($floor, $pin + $lead - $spare)}]
  puts [format "eco: clock before: u_part%d/clk %.1f ps, registers %.1f ps, %+.1f ps from the top's, %d pairs (%.1f ps)" \
    $camera $pin [expr {$pin + $lead}] [expr {$pin + $lead - $top}] [llength $pairs] $spare]
}

# The top's registers
# They move only as far as the partition whose pins can come in least
# demands, each pair at the root priced as the ones already there.
remove_fillers
source $::env(POOL_FLOW)/eco_edits.tcl
set moved [dict create]
set rules_changed [dict create]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set count [expr {round(($floor - $lag - $top) / $top_pair)}]
set mux_at [list [expr {[lindex [[$block findInst u_group0_mux.u_mux] getLocation] 0] / double([$block getDbUnitsPerMicron])}] \
  [expr {[lindex [[$block findInst u_group0_mux.u_mux] getLocation] 1] / double([$block getDbUnitsPerMicron])}]]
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
set top_after $top
if {$count > 0} {
  for {set k 0} {$k < $count} {incr k} {
    insert_delay_pair [top_loads] $mux_at top_clock_delay
  }
  set top_after [expr {$top + $count * $top_pair}]
} else {
  foreach pair [lrange $top_pairs 0 [expr {-$count - 1}]] {
    remove_pair $pair
    set top_after [expr {$top_after - [lindex $pair 2]}]
  }
}
puts [format "eco: clock: top registers %+d pairs, %.1f ps" $count $top_after]

# Partition pins
set aim [expr {$top_after + $lag}]
for {set camera 0} {$camera < 6} {incr camera} {
  lassign [dict get $pins $camera] pin pairs
  set registers [expr {$pin + $lead}]
  set removed 0
  foreach pair $pairs {
    if {$registers - $aim <= [lindex $pair 2] / 2.0} {
      break
    }
    remove_pair $pair
    set registers [expr {$registers - [lindex $pair 2]}]
    incr removed
  }
  puts [format "eco: clock: u_part%d/clk %d pairs out, registers %.1f ps, %+.1f ps from the top's" \
    $camera $removed $registers [expr {$registers - $top_after}]]
}

# The APB side's registers follow the top's.
set pclk_after $pclk
set pclk_change 0
foreach pair $pclk_pairs {
  if {$pclk_after - $top_after <= [lindex $pair 2] / 2.0} {
    break
  }
  remove_pair $pair
  set pclk_after [expr {$pclk_after - [lindex $pair 2]}]
  incr pclk_change -1
}
set pclk_pair [mean_delay $pclk_pairs]
if {$pclk_pair <= 0.0} {
  set pclk_pair $top_pair
}
set pclk_at [list [expr {[lindex [[$block findInst u_pclk_mux.u_mux] getLocation] 0] / double([$block getDbUnitsPerMicron])}] \
  [expr {[lindex [[$block findInst u_pclk_mux.u_mux] getLocation] 1] / double([$block getDbUnitsPerMicron])}]]
while {$top_after - $pclk_after > $pclk_pair / 2.0} {
  set mux_output [[[$block findInst u_pclk_mux.u_mux] findITerm Y] getNet]
  insert_delay_pair [net_loads $mux_output] $pclk_at pclk_delay
  set pclk_after [expr {$pclk_after + $pclk_pair}]
  incr pclk_change
}
puts [format "eco: clock: pclk registers %+d pairs, %.1f ps" $pclk_change $pclk_after]

source $::env(POOL_FLOW)/eco_route.tcl
