# Macro clocks, constraints and timing repair after the clock tree

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set reports $::env(REPORTS_DIR)

proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Ungated leaf nets
# A leaf net is driven by a tree buffer and reaches register clock pins. The
# macros are not behind clock gates, so a leaf serves them only if the way
# back to the clk pin passes through buffers alone.
proc ungated {inst clock_net} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $clock_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && [ungated $inst $clock_net]} {
    lappend leaves [list $net {*}[center_of [$inst getBBox]]]
  }
}
if {![llength $leaves]} {
  error "after_tree.tcl: no ungated leaf nets on the clock tree"
}

# SRAM clock pins
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that drives the leaf buffer nearest the pin, so that it is clocked with
# the registers of that leaf. A column buffer macro's clock pin stands at the
# north edge of the core, some 70 um from the nearest leaf, and a plain
# connection to a leaf net would clock it late and ask hold buffers of every
# macro input.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set far_from_leaf 30.0
set macro_report [open $reports/4_macro_clocks.rpt w]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    error "after_tree.tcl: [$inst getName]/clk is already on [[$pin getNet] getName]"
  }
  lassign [center_of [$pin getBBox]] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_driver [[[lindex $best 0] getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]

  # A pin far from every leaf
  # A column buffer macro's clock pin lies some 70 um from the nearest leaf.
  # That wire would slow every branch of the tree net that fed it, so a
  # second buffer beside the driver of that net drives the wire alone, fed
  # from one level further up for the time that the two buffers take.
  if {[lindex $best 1] > $far_from_leaf * $dbu} {
    set upper [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$upper getMaster] getName]]} {
      error "after_tree.tcl: the tree above [[lindex $best 0] getName] is not buffered"
    }
    set repeater [odb::dbInst_create $block $macro_buffer "clock_macro_repeater_$index"]
    set wire [odb::dbNet_create $block "clock_macro_wire_$index"]
    $wire setSigType CLOCK
    [$repeater findITerm A] connect [[$upper findITerm A] getNet]
    [$repeater findITerm Y] connect $wire
    lassign [center_of [$upper getBBox]] upper_x upper_y
    $repeater setLocation $upper_x $upper_y
    $repeater setPlacementStatus PLACED
    set feed $wire
  }

  set buffer [odb::dbInst_create $block $macro_buffer "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $macro_report [format "%s from %s, beside leaf %s, %.1f um away" [$inst getName] \
    [$feed getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
  incr index
}
close $macro_report
detailed_placement

# Constraints after the tree
# Port budgets count from the registers' mean clock arrival, which the SDC
# measures once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC_FILE)

# Scan hops
# The SDC holds scan_en at 0, which leaves the hops from flop to flop along
# each chain untimed, and hold repair would never see them. Shift runs them
# on this same tree, so the rest of the flow frees the enable. The enable
# itself is held constant in both modes at sign-off, so its own paths are
# left out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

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
  puts $latency [format "%s: mean clock arrival at the registers %.1f ps" $scene [mean_clock_arrival clk $scene]]
}
close $latency
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $reports/4_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/4_hold_paths.rpt
set summary [open $reports/4_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold worst slack %.1f ps (both corners)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
