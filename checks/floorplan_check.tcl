# Floorplan and scan targets of a placed level, read from its DEF
# Environment: CHECK_LEVEL (bev_partition or bev_pool), CHECK_DEF, CHECK_LEFS, CHECK_CONFIG

set level $::env(CHECK_LEVEL)
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts [format "PASS  %-18s %s" $item $text]
  } else {
    puts [format "FAIL  %-18s %s" $item $text]
    incr failures
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# Utilization
# Standard cells with taps, without fill, plus macros, over the core.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "bev_partition"} {
  result [expr {abs($utilization - 66.0) <= 4.0}] utilization [format "%.1f%% (66%% +- 4)" $utilization]
} else {
  result [expr {$utilization > 0.0}] utilization [format "%.1f%% (recorded)" $utilization]
}

# Macro keep-outs
# No standard cell may overlap a macro or its 1 um halo.
set halo [expr {round(1.0 * $dbu) - 1}]
set intrusions 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intrusions
    }
  }
}
result [expr {$intrusions == 0}] keep-outs "$intrusions cells inside a macro halo"

# Macro orientation
set wrong {}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$level eq "bev_partition"} {
    if {[regexp {u_bank0_|u_ray[024]} $name]} {
      set want MY
    } elseif {[regexp {u_bank1_|u_ray[135]} $name]} {
      set want R0
    } else {
      continue
    }
  } else {
    set want R0
  }
  if {$orient ne $want} {
    lappend wrong "$name $orient"
  }
}
result [expr {[llength $macros] > 0 && [llength $wrong] == 0}] orientation \
  "[llength $macros] macros, wrong: [join $wrong {, }]"

# Pin sides
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set column_east 0
set record_west [$die xMax]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of $bterm]
  if {$level eq "bev_partition"} {
    set want south
    if {[string match col_* $name]} {
      set column_east [expr {max($column_east, [[$bterm getBBox] xMax])}]
    }
    if {[string match rec_* $name]} {
      set record_west [expr {min($record_west, [[$bterm getBBox] xMin])}]
    }
  } elseif {[string match s_col_* $name]} {
    set want west
  } elseif {[string match m_rec_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend misplaced "$name $edge"
  }
}
result [expr {[llength $misplaced] == 0}] pin-sides "[llength [$block getBTerms]] pins, misplaced: [join [lrange $misplaced 0 9] {, }]"
if {$level eq "bev_partition"} {
  result [expr {$column_east < $record_west}] pin-order "column pins end at [um $column_east] um, record pins start at [um $record_west] um"
}

# Scan flops
# Every flop is a scan flop once the floorplan has swapped them, but for the
# TAP's and the reset synchronizers', which stay off the chains.
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    incr scan
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $cell] && ![regexp {^u_tap\.|\.u_(rst|preset)_sync\.} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {$scan > 0 && [llength $plain] == 0}] scan-flops "$scan scan flops, [llength $plain] plain: [join [lrange $plain 0 4] {, }]"

# Routing layers
set config [read [open $::env(CHECK_CONFIG)]]
set top_wanted [expr {$level eq "bev_partition" ? "M6" : "M7"}]
set max_layer ""
regexp {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> max_layer
result [expr {$max_layer eq $top_wanted}] routing-layers "MAX_ROUTING_LAYER $max_layer (wanted $top_wanted)"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
