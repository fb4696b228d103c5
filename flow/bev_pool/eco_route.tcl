# End of an ECO session: legalization, routing of the changed nets, filler
# cells, and the database. The session keeps in $moved the cells that it has
# moved by hand, which legalization leaves free, and in $rules_changed the
# nets that it has given a wire rule, which are routed again.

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
  } elseif {$status eq "PLACED" && ![dict exists $moved $name]} {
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
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
      && ![dict exists $rules_changed $name]} {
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

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
