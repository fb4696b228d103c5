# Partition clock spines

# Each stagger group's clock mux drives the clk pins of its column's two
# partitions through a spine of its own. A root buffer beside the mux and
# repeaters in the free rows under the lower row carry the clock to the
# column. There a buffer drives the lower partition's pin, and a riser crosses
# the lower partition on M7 to an inverter in the channel between the rows,
# under the upper partition's pin. The channels between neighbours in a row
# have no rows, so a spine cannot be buffered there, and the straight
# crossing is the shortest unbuffered stretch to the upper row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_pitch 150.0

# Cells
# The spines and the muxes are SLVT, unlike the top's tree, because the
# latest pin sets the top's insertion delay. SLVT took 38 ps off it at SS
# for some twenty cells. The repeaters and the riser are inverters, which
# take half a buffer's delay. The root is a buffer, whose small input leaves
# the mux fast for the top's tree beside it, and the repeaters come in pairs,
# so that both pins see an even number of inversions.
set inverter_master [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set lower_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set upper_master [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]

# Wide wire rule
# Five times the minimum width is the first wide width that the layers'
# width tables allow, with the spacing that their tables ask of it. M2 and M3
# take it too: a jog of 20 um of narrow M2 beside a root added 18 ps, and the
# pins moved by up to 40 ps from one global route to the next. Pin stubs keep
# the default rule, since they end on the partitions' narrow M5 pins. At the
# default width sign-off read the riser 33 ps slower still
# (bev_pool-signoff-full-6).
create_ndr -name clock_spine -width {M2:M3 0.09 M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}

proc spine_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::spine_insts $name
  lappend ::spine_nets ${name}_net
  return $output
}

# Rows nearest a height, below a ceiling
proc row_below {ceiling} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ceiling && ($best eq "" || [$box yMin] > $best)} {
      set best [$box yMin]
    }
  }
  if {$best eq ""} {
    error "clock_spine.tcl: no row below [expr {$ceiling / 1000.0}] um"
  }
  return $best
}

# Rows under each row of partitions
set lower_bottom [[[$block findInst u_part0] getBBox] yMin]
set upper_bottom [[[$block findInst u_part3] getBBox] yMin]
set band_y [expr {[row_below [expr {$lower_bottom - 3 * $dbu}]] / double($dbu)}]
set channel_y [expr {[row_below [expr {$upper_bottom - 3 * $dbu}]] / double($dbu)}]

# Muxes at the middle column
# All three muxes move under the middle column's pins, so the outer columns'
# trunks are of one length, and take the wrapper's AO22x2 in SLVT.
set middle_x [expr {[[[[$block findInst u_part1] findITerm clk] getBBox] xMin] / double($dbu)}]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
for {set group 0} {$group < 3} {incr group} {
  set mux [$block findInst u_group${group}_mux.u_mux]
  $mux swapMaster $mux_master
  $mux setLocation [expr {int(($middle_x - 2.0) * $dbu)}] [[$mux getBBox] yMin]
  $mux setPlacementStatus PLACED
}
detailed_placement

set ::spine_insts {}
set ::spine_nets {}
for {set group 0} {$group < 3} {incr group} {
  set mux [$block findInst u_group${group}_mux.u_mux]
  set mux_net [[$mux findITerm Y] getNet]
  set start_x [expr {[[$mux getBBox] xMax] / double($dbu)}]
  set start_y [expr {[[$mux getBBox] yMin] / double($dbu)}]
  set column_x [expr {[[[[$block findInst u_part$group] findITerm clk] getBBox] xMin] / double($dbu)}]

  # Trunk
  # From the root beside the mux, up to the band and along it to the column,
  # with repeaters evenly spread at most the pitch apart. The root's own wire
  # climbs through the strip, since a root in the band would hang that wire
  # on the mux, which also drives the top's tree.
  set rise [expr {abs($band_y - $start_y)}]
  set length [expr {$rise + abs($column_x - $start_x)}]
  set repeaters [expr {2 * int(ceil(max(0, ceil($length / $spine_pitch) - 1) / 2.0))}]
  set net [spine_buffer spine_root_$group $root_master $mux_net $start_x $start_y]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set along [expr {$k * $length / ($repeaters + 1)}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + $along}]
    } else {
      set x [expr {$start_x + ($column_x > $start_x ? 1 : -1) * ($along - $rise)}]
      set y $band_y
    }
    set net [spine_buffer spine_repeater_${group}_$k $inverter_master $net $x $y]
  }

  # Column
  set lower [spine_buffer spine_lower_$group $lower_master $net $column_x $band_y]
  set riser [spine_buffer spine_riser_$group $inverter_master $net $column_x $band_y]
  set upper [spine_buffer spine_upper_$group $upper_master $riser $column_x $channel_y]
  [[$block findInst u_part$group] findITerm clk] connect $lower
  [[$block findInst u_part[expr {$group + 3}]] findITerm clk] connect $upper
  puts [format "Clock spine %d: trunk %.0f um with %d repeaters, column at %.1f um" \
    $group $length $repeaters $column_x]
}
detailed_placement

# Rules and protection
# Repair must neither resize the spine nor buffer it again, or the pins'
# balance is lost. The pin stubs stay open to the delay pairs that pad them.
set protected [concat $::spine_insts u_group0_mux.u_mux u_group1_mux.u_mux u_group2_mux.u_mux]
foreach name $::spine_nets {
  if {![string match spine_lower_* $name] && ![string match spine_upper_* $name]} {
    assign_ndr -ndr clock_spine -net $name
    lappend protected $name
  }
}
set_dont_touch $protected
