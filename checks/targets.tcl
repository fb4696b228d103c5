# Vt mix, utilization, channel and layer targets of a level, read from its DEF
# Environment: CHECK_LEVEL (bev_partition or bev_pool), CHECK_DEF, CHECK_LEFS

set level $::env(CHECK_LEVEL)
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "TARGETS FAIL: $failures items"
    exit 1
  }
  puts "TARGETS PASS"
  exit 0
}

# Limits by level
# The specification gives utilization for the partitions only, and as a die
# cost, so we hold it as a floor. Channels exist only at the top.
array set limits {
  slvt_pct 32.0
  utilization_floor_pct 66.0
  channel_um 10.0
}
if {$level eq "bev_partition"} {
  set signal_top M6
  set supply_top M6
  set supply_layers {}
} elseif {$level eq "bev_pool"} {
  set signal_top M7
  set supply_top M9
  set supply_layers {M8 M9}
} else {
  result 0 level "unknown level '$level'"
  finish
}

# Inputs
set missing {}
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  result 0 inputs "missing: [join $missing {, }]"
  finish
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "level $level, DEF $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Cell classes
# Taps are WELLTAP masters. Fill and decap are both SPACER masters in the kit
# and the fill step places both, so both count as fill.
set count(logic) 0
set count(tap) 0
set count(fill) 0
set count(macro) 0
set slvt(logic) 0
set slvt(tap) 0
set slvt(fill) 0
set area(standard) 0.0
set area(fill) 0.0
set area(macro) 0.0
set unknown {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + [area_um2 $master]}]
    lappend macros $inst
    continue
  }
  if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> vt]} {
    lappend unknown "[$inst getName] ($name, $type)"
    continue
  }
  switch -- $type {
    CORE_WELLTAP { set class tap }
    CORE_SPACER { set class fill }
    default { set class logic }
  }
  incr count($class)
  if {$vt eq "SL"} {
    incr slvt($class)
  }
  if {$class eq "fill"} {
    set area(fill) [expr {$area(fill) + [area_um2 $master]}]
  } else {
    set area(standard) [expr {$area(standard) + [area_um2 $master]}]
  }
}
set classes "$count(logic) logic, $count(tap) tap, $count(fill) fill and decap, $count(macro) macro instances"
if {[llength $unknown] == 0} {
  result 1 cell-classes "$classes, none unclassified"
} else {
  result 0 cell-classes "$classes, [llength $unknown] unclassified: [join [lrange $unknown 0 4] {, }]"
}

# SLVT share
# Judged both ways: over logic cells alone, and over every standard cell with
# taps, fill and decap.
set logic_cells $count(logic)
set all_cells [expr {$count(logic) + $count(tap) + $count(fill)}]
set logic_slvt $slvt(logic)
set all_slvt [expr {$slvt(logic) + $slvt(tap) + $slvt(fill)}]
foreach {item slvt_cells cells} [list slvt-logic $logic_slvt $logic_cells slvt-all $all_slvt $all_cells] {
  if {$cells == 0} {
    result 0 $item "no standard cells in the DEF"
    continue
  }
  set share [expr {100.0 * $slvt_cells / $cells}]
  result [expr {$share <= $limits(slvt_pct)}] $item \
    [format "%.2f%% (%d of %d), limit at most %.0f%%" $share $slvt_cells $cells $limits(slvt_pct)]
}

# Utilization
# Standard cells with taps, without fill and decap, plus macros, over the core.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0.0} {
  result 0 utilization "no core area (no rows in the DEF)"
} else {
  set utilization [expr {100.0 * ($area(standard) + $area(macro)) / $core_area}]
  set figure [format "%.2f%% = (%.1f cells with taps + %.1f macros) / %.1f core um2" \
    $utilization $area(standard) $area(macro) $core_area]
  if {$level eq "bev_partition"} {
    result [expr {$utilization >= $limits(utilization_floor_pct)}] utilization \
      "$figure, limit at least [format %.0f $limits(utilization_floor_pct)]% (a floor, since the die may be no larger than 66% gives)"
  } else {
    puts [format "NOTE  %-22s %s, no limit (the specification sets it for the partitions)" utilization $figure]
  }
}

# Channels between partitions
# Neighbours face each other across a channel when their boxes overlap along
# the channel and nothing lies between them.
if {$level eq "bev_pool"} {
  set boxes {}
  foreach inst $macros {
    if {[regexp {^u_part[0-5]$} [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  set overlaps {}
  foreach a $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    set east {}
    set north {}
    foreach b $boxes {
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} {
        continue
      }
      set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        if {[string compare $name_a $name_b] < 0} {
          lappend overlaps "$name_a $name_b"
        }
      } elseif {$overlap_y > 0 && $bx0 >= $ax1} {
        if {$east eq "" || $bx0 - $ax1 < [lindex $east 1]} {
          set east [list $name_b [expr {$bx0 - $ax1}]]
        }
      } elseif {$overlap_x > 0 && $by0 >= $ay1} {
        if {$north eq "" || $by0 - $ay1 < [lindex $north 1]} {
          set north [list $name_b [expr {$by0 - $ay1}]]
        }
      }
    }
    foreach neighbour [list $east $north] {
      if {$neighbour ne ""} {
        lappend channels [list "$name_a/[lindex $neighbour 0]" [um [lindex $neighbour 1]]]
      }
    }
  }
  set widest 0.0
  set listing {}
  foreach channel $channels {
    lassign $channel pair width
    set widest [expr {max($widest, $width)}]
    lappend listing [format "%s %.3f" $pair $width]
  }
  puts "      channels (um): [join $listing {, }]"
  if {[llength $boxes] != 6 || [llength $channels] != 7 || [llength $overlaps] > 0} {
    result 0 channels "[llength $boxes] placed partitions and [llength $channels] channels, where a two-by-three array\
      has 6 and 7, overlaps: [join $overlaps {, }]"
  } else {
    result [expr {$widest <= $limits(channel_um)}] channels \
      [format "widest %.3f um of 7, limit at most %.0f um" $widest $limits(channel_um)]
  }
}

# Routing layers
# Regular wiring is walked opcode by opcode. A via counts on both of its
# metal layers, so a via up to the first layer above the limit fails too.
proc layer_level {layer} {
  $layer getRoutingLevel
}
proc note_layer {table_name layer} {
  upvar $table_name table
  dict incr table [$layer getName]
}
proc note_via {table_name via} {
  upvar $table_name table
  dict incr table [[$via getBottomLayer] getName]
  dict incr table [[$via getTopLayer] getName]
}
proc layer_list {table} {
  global tech
  set names [lsort -command {apply {{a b} {
    global tech
    expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}
  }}} [dict keys $table]]
  set listing {}
  foreach name $names {
    lappend listing "$name [dict get $table $name]"
  }
  join $listing {, }
}
proc highest {table} {
  global tech
  set top 0
  set top_name none
  foreach name [dict keys $table] {
    set routing_level [[$tech findLayer $name] getRoutingLevel]
    if {$routing_level > $top} {
      set top $routing_level
      set top_name $name
    }
  }
  list $top $top_name
}

set signal_wires {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      note_layer signal_wires [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      note_via signal_wires [$decoder getVia]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      note_via signal_wires [$decoder getTechVia]
    }
  }
}

# Special wiring, split into supply and signals by the net's use
set supply_wires {}
set supply_by_net {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set table {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        note_via table $via
      } else {
        note_layer table [$box getTechLayer]
      }
      foreach name [dict keys $table] {
        if {$supply} {
          dict incr supply_wires $name
          dict set supply_by_net [$net getName] $name 1
        } else {
          dict incr signal_wires $name
        }
      }
    }
  }
}

# Pins of the level's own ports
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer pin_layers [$box getTechLayer]
    }
  }
}

set signal_limit [[$tech findLayer $signal_top] getRoutingLevel]
set supply_limit [[$tech findLayer $supply_top] getRoutingLevel]
if {$routed_nets == 0} {
  result 0 signal-layers "no routed signal wiring in the DEF"
} else {
  lassign [highest $signal_wires] top top_name
  result [expr {$top <= $signal_limit}] signal-layers \
    "highest $top_name over $routed_nets routed nets, limit M1 to $signal_top (shapes: [layer_list $signal_wires])"
}
if {[dict size $pin_layers] == 0} {
  result 0 pin-layers "no signal pins in the DEF"
} else {
  lassign [highest $pin_layers] top top_name
  result [expr {$top <= $signal_limit}] pin-layers \
    "highest $top_name, limit M1 to $signal_top (shapes: [layer_list $pin_layers])"
}
if {[dict size $supply_wires] == 0} {
  result 0 supply-layers "no supply wiring in the DEF"
} else {
  lassign [highest $supply_wires] top top_name
  result [expr {$top <= $supply_limit}] supply-layers \
    "highest $top_name, limit $supply_top (shapes: [layer_list $supply_wires])"
}

# Supply mesh
# Every supply net must stand on each mesh layer, since the bumps feed the
# level only through them.
if {[llength $supply_layers] > 0} {
  set short {}
  foreach name {VDD VSS} {
    foreach layer $supply_layers {
      if {![dict exists $supply_by_net $name $layer]} {
        lappend short "$name on $layer"
      }
    }
  }
  if {[llength $short] == 0} {
    result 1 supply-mesh "VDD and VSS both on [join $supply_layers { and }], required"
  } else {
    result 0 supply-mesh "VDD and VSS both on [join $supply_layers { and }] required, missing: [join $short {, }]"
  }
}

finish
