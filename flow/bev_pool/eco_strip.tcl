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
set visited [dict create]
set moved [dict create]
set rules_changed [dict create]
set strip_buffers {}
set strip_groups 0
foreach start [$block getInsts] {
  if {![in_channel $start] || [dict exists $visited [$start getName]] || [clock_cell $start]} {
    continue
  }
  set group [list $start]
  dict set visited [$start getName] 1
  set reaches_out 0
  set outside_x {}
  set outside_y {}
  for {set k 0} {$k < [llength $group]} {incr k} {
    foreach net [data_nets [lindex $group $k]] {
      if {[llength [$net getBTerms]]} {
        set reaches_out 1
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock]} {
          set reaches_out 1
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
  if {$reaches_out || ![llength $outside_x]} {
    continue
  }
  set x [lindex [lsort -integer $outside_x] [expr {[llength $outside_x] / 2}]]
  set y [lindex [lsort -integer $outside_y] [expr {[llength $outside_y] / 2}]]
  foreach inst $group {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend strip_buffers [$inst getName]
    } else {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set moved [$inst getName] 1
    }
  }
  incr strip_groups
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
puts "eco: $strip_groups groups of strip logic out of the channels,\
  [dict size $moved] cells moved, [llength $strip_buffers] buffers removed"

estimate_parasitics -placement
repair_design

source $::env(POOL_FLOW)/eco_route.tcl
