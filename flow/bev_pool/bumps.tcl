# C4 bump array over the whole block

# Bumps stand at a 50 um pitch, centred on the die, with VDD and VSS in a
# checkerboard. Each pad is 20 um across, 0.4 of the pitch as for the C4
# bumps in "Design Space Exploration of Power Delivery For Advanced Packaging
# Technologies" (Section II, Table I). The rows cover the whole height, so
# the outer ones stand about half a pitch from the south and north edges and
# the strip has a row of its own. The column count is odd, which puts one
# column on the middle partitions' centre line and one about 12 um from each
# outer partition column's, where the IR check feeds the partitions' current
# in. The caller sets die_width and die_height in microns.
set bump_pitch 50.0
set bump_pad 20.0
set bump_columns [expr {2 * int(floor($die_width / $bump_pitch / 2.0 - 0.5)) + 1}]
set bump_rows [expr {int(round($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_x0 + $column * $bump_pitch}] \
      [expr {$bump_y0 + $row * $bump_pitch}]]
  }
}
