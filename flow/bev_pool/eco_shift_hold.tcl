# Routed ECO on the top: func setup, then hold in shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The router's database with its filler cells. The repaired one is written
# as 5_route.odb, which the final stage reads.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set spef_file $::env(OBJECTS_DIR)/5_4_eco_routed.spef
source $::env(POOL_FLOW)/eco_parasitics.tcl
read_spef -name routed $spef_file

# Modes
# Shift keeps the session's scenes, one a corner, and func gets a scene of
# its own at each corner, so that the hold repair in shift keeps func setup
# and hold in view.
set_mode shift
set_mode func
foreach corner $::env(CORNERS) {
  define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES) -spef routed
}
set ::clock_tree_built 1
read_sdc -mode func $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]

# Shift constraints after the tree
# Hold is repaired at the scan flops' D pins too, since sign-off times them
# with scan_en high.
set_mode shift
read_sdc $::env(POOL_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold margins
# Two kinds of end read hold better here than at sign-off: the APB bridge's
# registers, which take shift_clk0 through both clk's and pclk's trees, and
# the chain inputs, which end inside u_part2 and u_part5 where flat timing
# reads worse still. They get the margin as extra hold uncertainty on top of
# the SDC's 8 ps, in shift alone and for the repair only.
set bridge_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_apb_bridge.* [get_full_name $pin]]} {
    lappend bridge_clock_pins $pin
  }
}
set bridge_uncertainty [expr {8 + $::env(POOL_ECO_HOLD_MARGIN)}]
set_clock_uncertainty -hold $bridge_uncertainty $bridge_clock_pins
set_clock_uncertainty -hold [expr {$bridge_uncertainty + $::env(POOL_ECO_CHAIN_MARGIN)}] [get_clocks shift_clk2]
puts "eco: hold margin on [llength $bridge_clock_pins] bridge registers and the chain inputs"

# Hold into the partitions in func
# Sign-off read hold at the partitions' column pins 11 ps worse than this
# timing did (bev_pool-signoff-full-4), so the partitions' clock pins take
# that margin in func too, for the repair only.
set_mode func
set partition_clock_pins [get_pins u_part*/clk]
set_clock_uncertainty -hold [expr {8 + $::env(POOL_ECO_PARTITION_MARGIN)}] $partition_clock_pins
set_mode shift

# Hold before the repair
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 1 -format end -digits 1
}

# Filler cells out
remove_fillers

# Layout before the edits
# A net is known by its pins' instances, masters and places, so that every
# net whose pins the edits change or move is found again afterwards.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Margins for the long wires
# Sign-off read paths on long wires about 40 ps slower than this timing, all
# of them wires that cross the strip or a lower partition (into the FIFO
# counters from the upper row, scan_in[8] into u_part5, FIFO 5 into the last
# stage's arbitration), and the slew at u_part4's column pins at 0.253 ns
# where this timing read 0.139 (bev_pool-signoff-full-5). For the repairs
# alone, data net delays count late by POOL_ECO_NET_DERATE more in func, and the
# upper partitions' input pins get buffers of their own.
set_mode func
set_timing_derate -late -data [expr {1.05 * $::env(POOL_ECO_NET_DERATE)}] -net_delay
set_mode shift


# Setup repair in func, slew, then hold repair
# The last few setup misses and the slew on long wires to the upper row's
# pins are mended here, on the routed wires, before hold buffers go in
# around them.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Buffers at the upper row's pins
# A wire from the strip crosses a lower partition, where no buffer can
# stand, and reaches the upper pin with the slew of that whole run. Each
# such input pin gets a buffer of its own in the channel just below it.
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach camera {3 4 5} {
  set partition [$block findInst u_part$camera]
  set partition_bottom [[$partition getBBox] yMin]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {$partition_bottom - $driver_y < $::env(POOL_ECO_PIN_REACH) * $dbu} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$partition_bottom / double($dbu) - 4.0}]
    set pin [sta::find_pin [$partition getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
      -buffer_name upper_pin_buffer -net_name upper_pin_net
    incr pin_buffers
  }
}
puts "eco: $pin_buffers buffers at the upper row's input pins"

repair_timing -setup -setup_margin $::env(POOL_ECO_SETUP_MARGIN) -verbose
repair_design
repair_timing -hold -hold_margin 0 -verbose

# Hold buffers can take setup below zero on paths with little to spare, so
# setup is repaired once more and hold checked again after it.
repair_timing -setup -setup_margin $::env(POOL_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin 0 -verbose

# Hold after the repair
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 1 -format end -digits 1
}

# Legalization of new and resized cells
# Every other cell is locked, so that only the edits move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    continue
  }
  lassign [dict get $masters_before $name] master status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added cells added, $resized resized, $rerouted nets to route"

# ECO route
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Filler cells and supply pins
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
