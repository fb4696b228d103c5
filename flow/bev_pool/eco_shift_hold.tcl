# Routed ECO on the top, timing rounds: func setup, then hold in shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PNR_HOOKS)

# The stage runs this script three times, after eco_strip.tcl has taken the
# strip's logic out of the channels. The first round reads that step's
# database, and each later one the last one's, so that it repairs what the
# last left on wires that are routed and extracted, not estimated. The last
# round writes 5_route.odb, which the final stage reads.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set spef_file $::env(OBJECTS_DIR)/[file rootname $::env(ECO_OUTPUT)].spef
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
# The APB bridge's registers, which take shift_clk0 through both clk's and
# pclk's trees, and the chain inputs, which end inside u_part2 and u_part5
# where flat timing reads worse still, get POOL_ECO_HOLD_MARGIN as extra hold
# uncertainty on top of the SDC's 8 ps, in shift alone and for the repair
# only, and the chain inputs POOL_ECO_CHAIN_MARGIN more.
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
# The partitions' clock pins take POOL_ECO_PARTITION_MARGIN in func, for the
# repair only (the flow's settings say why).
set_mode func
set partition_clock_pins [get_pins u_part*/clk]
set_clock_uncertainty -hold [expr {8 + $::env(POOL_ECO_PARTITION_MARGIN)}] $partition_clock_pins

# Stream outputs for flat timing
# Flat timing takes the port budgets from the register nearest the mean of
# every register, the partitions' included. That register shares only the
# root of the tree with the port stage, so the timer gives back less of the
# derates on the shared part than against the top's own reference register,
# whose branch the port stage shares, and the outputs read about 31 ps less
# flat than in the top's timing (bev_pool-final-24: m_rec_tdata[225] at
# -14.6 ps flat, about +16 ps in the repair's own timing). For the
# repair only, the outputs of the clk streams keep POOL_ECO_PORT_MARGIN more
# than the SDC's 400 and 300 ps outside, and POOL_ECO_PORT_HOLD_MARGIN of hold
# beyond the SDC's 0 ps, which flat timing at FF read 3.9 ps short on the same
# output once its port stage stood beside its pin (bev_pool-final-28).
set outside [at_mean_arrival clk]
set record_outputs [get_ports {m_rec_tvalid m_rec_tdata[*] m_rec_tlast m_rec_tid[*] m_rec_tuser[*]}]
set column_outputs [get_ports {s_col_tready s_col_free[*]}]
set_output_delay {*}$outside -max [expr {400 + $::env(POOL_ECO_PORT_MARGIN)}] $record_outputs
set_output_delay {*}$outside -max [expr {300 + $::env(POOL_ECO_PORT_MARGIN)}] $column_outputs
set_output_delay {*}$outside -min [expr {-$::env(POOL_ECO_PORT_HOLD_MARGIN)}] $record_outputs
set_output_delay {*}$outside -min [expr {-$::env(POOL_ECO_PORT_HOLD_MARGIN)}] $column_outputs
set_mode shift

# Hold before the repair
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 1 -format end -digits 1
}

# Filler cells out
remove_fillers
# Layout before the edits
source $::env(POOL_FLOW)/eco_edits.tcl
set moved [dict create]
set rules_changed [dict create]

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

# Useful skew at the last setup misses
# A register whose D still misses setup after the repair, or keeps less than
# POOL_ECO_SKEW_KEEP ps, where nothing
# more is left to size (an upper partition's record valid through the FIFO
# count's adders into its ready flag, run bev_pool-final-17), takes its clock
# later through up to three buffers beside its clock pin, until its setup
# reaches POOL_ECO_SKEW_KEEP ps, as long as the paths that it launches and
# its hold in func keep twice that before each buffer. Only a miss of up to
# three times that takes it, only registers of the top, and no register on
# a port path, whose clock sign-off keeps near its group's mean arrival.
proc worst_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc register_pin {inst name} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
# Registers on port paths: those that a data input reaches through logic,
# and those from which logic reaches an output. The clock inputs, the test
# controls under case analysis and the asynchronous resets are no data.
# (Only a register wired straight to a port was found before, and
# bev_pool-final-25 then skewed 55 of the record port's registers.)
proc port_path_registers {} {
  set controls {clk pclk tck test_mode scan_en rst_n trst_n}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $controls} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach inst [concat [pnr_endpoint_cells_from $inputs] [pnr_startpoint_cells_to [all_outputs]]] {
    dict set registers [get_full_name $inst] 1
  }
  return $registers
}
proc skew_last_misses {from_partitions} {
  set_mode func
  set keep $::env(POOL_ECO_SKEW_KEEP)
  set skewed 0
  set port_registers [port_path_registers]
  foreach path [find_timing_paths -path_delay max -slack_max $keep -group_path_count 100 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set inst [get_cells -of_objects $end]
    if {[get_property $end lib_pin_name] ne "D" || [string match u_part* [get_full_name $inst]]
        || [dict exists $port_registers [get_full_name $inst]] || [get_property $path slack] < -3 * $keep} {
      continue
    }
    if {$from_partitions && ![string match u_part*/* [get_full_name [get_property $path startpoint]]]} {
      continue
    }
    set clock_pin [register_pin $inst CLK]
    if {$clock_pin eq ""} {
      continue
    }
    for {set added 0} {$added < 3} {incr added} {
      set setup [worst_slack -path_delay max -to $end]
      set launched [worst_slack -path_delay max -from $clock_pin]
      set hold [worst_slack -path_delay min -to $end]
      if {$setup >= $keep || $launched < 2 * $keep || $hold < 2 * $keep} {
        break
      }
      set box [[sta::sta_to_db_inst $inst] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $clock_pin] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name skew_buffer -net_name skew_net
      incr skewed
    }
    puts [format "eco: skew %s: %d buffers, setup %.1f ps, launched %.1f ps, hold %.1f ps" \
      [get_full_name $inst] $added [worst_slack -path_delay max -to $end] \
      [worst_slack -path_delay max -from $clock_pin] [worst_slack -path_delay min -to $end]]
  }
  set_mode shift
  return $skewed
}

# Paths from a partition's output cross a lower partition or the channel,
# and the repair reads a wire that it has changed there up to 20 ps faster
# than the extraction after routing does (run bev_pool-final-21: FIFO 4's
# ready flag, repaired to +15 ps and routed at -11.0 ps). Their last misses
# take the skew first, on the extracted wires, so that the repair leaves
# those wires alone; every other last miss takes it after the repair.
repair_design

# Wide rule on the slowest crossings
# A wire from the strip across a lower partition to the channel between the
# rows, or back, can have no buffer on its way. Four such wires reached their
# loads with slews of 326 to 373 ps against the cells' 320 (run
# bev_pool-final-22), with 43 to 59 fF of wire, where the spine's riser, on
# its wide rule, reads 23 fF over the same run. A net whose driver and load
# stand more than POOL_ECO_CROSSING_REACH um apart in y, and whose load sees
# more than POOL_ECO_CROSSING_SLEW ps, takes the same widths and spacing on M6
# and M7 and is routed again.
# A net already on that rule whose load still sees more than that was routed
# down a vertical channel on M5, which the rule does not widen
# (bev_pool-final-27: net127769, 142 um of M5 beside u_part1, 423 ps at
# sign-off), and takes the same widths on M5 as well.
if {[$block findNonDefaultRule long_wire] eq "NULL"} {
  create_ndr -name long_wire -width {M6:M7 0.16} -spacing {M6:M7 0.072}
}
if {[$block findNonDefaultRule long_wire_channel] eq "NULL"} {
  create_ndr -name long_wire_channel -width {M5:M7 0.16} -spacing {M5:M7 0.072}
}
set_mode func
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $rules_changed [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_y [lindex [[$driver getInst] getLocation] 1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver || [[$inst getMaster] isBlock]} {
      continue
    }
    set reach [expr {abs([lindex [$inst getLocation] 1] - $driver_y) / double($dbu)}]
    if {$reach < $::env(POOL_ECO_CROSSING_REACH)} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $::env(POOL_ECO_CROSSING_SLEW)} {
      set rule [$net getNonDefaultRule]
      assign_ndr -ndr [expr {$rule ne "NULL" && [$rule getName] ne "" ? "long_wire_channel" : "long_wire"}] \
        -net [$net getName]
      dict set rules_changed [$net getName] 1
      break
    }
  }
}
set_mode shift
puts "eco: [dict size $rules_changed] crossings on the wide rule"

# The repair weighs area against slack, and stopped short of the setup
# margin on the chain inputs into u_part5 with buffers of x2 along their
# 450 um (bev_pool-final-29: scan_in[10], 0.0 ps flat). The strip's cells
# take a third of its free area, so slack is let cost more area.
pnr_area_per_period $::env(POOL_ECO_AREA_PER_PERIOD)
puts "eco: [skew_last_misses 1] skew buffers on paths from the partitions"
repair_timing -setup -setup_margin $::env(POOL_ECO_SETUP_MARGIN) -verbose
puts "eco: [skew_last_misses 0] skew buffers"
repair_timing -hold -hold_margin 0 -verbose

# Hold buffers can take setup below zero on paths with little to spare, so
# setup is repaired once more and hold checked again after it.
repair_timing -setup -setup_margin $::env(POOL_ECO_SETUP_MARGIN) -verbose
puts "eco: [skew_last_misses 0] skew buffers"
repair_timing -hold -hold_margin 0 -verbose

# Hold after the repair
foreach scene [sta::scenes] {
  report_checks -path_delay min -scenes [$scene name] -group_path_count 1 -format end -digits 1
}
source $::env(POOL_FLOW)/eco_route.tcl
