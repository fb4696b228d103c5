# Routed ECO on the top, first step: the strip's logic out of the channels

# This step reads the router's database with its filler cells and writes the
# database that the timing rounds (eco_shift_hold.tcl) start from. It moves
# cells and removes buffers, whose nets keep no valid extraction until they
# are routed again, so it repairs slew and load alone, on wires estimated
# from the placement, and routes the changed nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]

# Filler cells out
remove_fillers

# Layout before the edits
source $::env(POOL_FLOW)/eco_edits.tcl
set moved [dict create]
set rules_changed [dict create]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Strip logic out of the channels
# Global placement left some of the strip's own logic, and the repair
# buffers on its nets, in the channels between the partitions, up to 170 um
# above the strip, so that each of those nets climbs a channel and comes
# back (run bev_pool-final-16: the merge stage's owner select to its data
# registers, -34.9 ps). A group of channel cells joined by data nets that
# reaches no partition pin and no port is the strip's own: its buffers go,
# and its other cells move to the middle of the strip pins that the group
# connects to. Design repair then buffers those nets again along the strip,
# and the nets are routed again before the timing rounds extract them.
set strip_top [$block getDieArea]
set strip_top [$strip_top yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
proc in_channel {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]
    && [lindex [$inst getLocation] 1] >= $::strip_top}
}
proc data_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# A group that reaches a port and no partition pin is the port stage's: each
# of its cells on a port's net moves beside that pin, and its other cells
# beside the first such pin. Its buffers stay, since the port buffers can't
# be removed (they are the ports' own, which sign-off's electrical check
# wants). Global
# placement had left some record outputs' port buffers 190 um up the east
# channel, with a wire down to the pin again (run bev_pool-final-24:
# m_rec_tdata[225], 180 ps in its last three cells).
set core [$block getCoreArea]
proc port_place {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {max([$::core xMin], min([$::core xMax] - 2000, $x))}] \
    [expr {max([$::core yMin], min([$::core yMax] - 2000, $y))}]
}
set visited [dict create]
set moved [dict create]
set rules_changed [dict create]
set strip_buffers {}
set strip_groups 0
set port_groups 0
foreach start [$block getInsts] {
  if {![in_channel $start] || [dict exists $visited [$start getName]] || [clock_cell $start]} {
    continue
  }
  set group [list $start]
  dict set visited [$start getName] 1
  set reaches_partition 0
  set port_cells [dict create]
  set outside_x {}
  set outside_y {}
  for {set k 0} {$k < [llength $group]} {incr k} {
    set inst [lindex $group $k]
    foreach net [data_nets $inst] {
      foreach bterm [$net getBTerms] {
        lassign [port_place $bterm] x y
        lappend outside_x $x
        lappend outside_y $y
        dict set port_cells [$inst getName] [list $x $y]
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock]} {
          set reaches_partition 1
        } elseif {[in_channel $other]} {
          if {![dict exists $visited [$other getName]]} {
            dict set visited [$other getName] 1
            lappend group $other
          }
        } else {
          lassign [$other getLocation] x y
          lappend outside_x $x
          lappend outside_y $y
        }
      }
    }
  }
  if {$reaches_partition || ![llength $outside_x]} {
    continue
  }
  set x [lindex [lsort -integer $outside_x] [expr {[llength $outside_x] / 2}]]
  set y [lindex [lsort -integer $outside_y] [expr {[llength $outside_y] / 2}]]
  if {[dict size $port_cells]} {
    lassign [lindex [dict values $port_cells] 0] x y
  }
  foreach inst $group {
    if {[dict exists $port_cells [$inst getName]]} {
      lassign [dict get $port_cells [$inst getName]] port_x port_y
      $inst setLocation $port_x $port_y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
    } elseif {![dict size $port_cells] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend strip_buffers [$inst getName]
    } else {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
    }
  }
  if {[dict size $port_cells]} {
    incr port_groups
  } else {
    incr strip_groups
  }
}
# remove_buffers without instances would strip every buffer of the design,
# so the list is checked against what it names.
if {[llength $strip_buffers]} {
  set buffer_cells [get_cells $strip_buffers]
  if {[llength $buffer_cells] != [llength $strip_buffers]} {
    error "eco_shift_hold.tcl: [llength $strip_buffers] strip buffers named, [llength $buffer_cells] found"
  }
  remove_buffers {*}$buffer_cells
}
puts "eco: $strip_groups groups of strip logic and $port_groups of the port stage out of the channels,\
  [dict size $moved] cells moved, [llength $strip_buffers] buffers removed"

estimate_parasitics -placement
repair_design

source $::env(POOL_FLOW)/eco_route.tcl
