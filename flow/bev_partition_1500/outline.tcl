# Partition outline from the synthesized netlist, under the die's ceiling

# The floorplan step resizes cells before the placement steps set the don't-use
# list, and would bring in the barred xp cells, so the list holds from here on.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cell and macro area
# Flops count at the size of their scan twin, since they are swapped right
# after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core width
# Three macro pairs fill the width. A pair is two 64x256 macros on either side
# of a channel of 14.04 um of rows (260 sites) and two 1 um halos, and pairs
# stand 72 nm apart. Each pair may lose up to a site to put its channel rows
# on the site grid.
set wide [$db findMaster fakeram7_64x256]
set macro_width [expr {[$wide getWidth] / double($dbu)}]
set channel [expr {260 * $site_width + 2.0}]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_spacing 0.072
set core_sites [expr {int(ceil((3 * $pair_width + 2 * $pair_spacing) / $site_width)) + 3}]
set core_width [expr {$core_sites * $site_width}]

# Core height
# Utilization is cells, taps and macros over the core, at 66%, as in 1.x,
# up to the ceiling of 42,700 um2 for the die, above which utilization rises
# instead. Taps stand in a checkerboard 25 um apart with an endcap at each
# end of a row, which is about core_width / 50 + 2 taps a row.
set utilization 0.66
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_width [expr {[$tap getWidth] / double($dbu)}]
set taps_per_row [expr {$core_width / 50.0 + 2}]
set height [expr {($cell_area + $macro_area) / ($utilization * $core_width - $taps_per_row * $tap_width)}]
set core_rows [expr {int(ceil($height / $row_height))}]
set margin [expr {8 * $row_height}]
set die_ceiling 42700.0
set ceiling_rows [expr {int(floor(($die_ceiling / ($core_width + 2 * $margin) - 2 * $margin) / $row_height))}]
if {$core_rows > $ceiling_rows} {
  set core_rows $ceiling_rows
}
set core_height [expr {$core_rows * $row_height}]

# Die
# A margin of eight rows leaves room for the pins on the south edge and keeps
# the core on the site and row grid.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %d rows of %d" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height $core_rows $ceiling_rows]
