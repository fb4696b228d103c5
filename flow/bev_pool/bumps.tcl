# C4 bump array over the whole block

# Bumps stand at a 50 um pitch, centred on the die, with VDD and VSS in a
# checkerboard. Each pad is 16 um across. The caller sets die_width and
# die_height in microns.
set bump_pitch 50.0
set bump_pad 16.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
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
