# SRAM macro placement

# The flow sources this inside a procedure, so the figures that place_pair
# reads are declared global.
global core_left site_width macro_width halo channel_rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Pairs
# In each pair the left macro is mirrored (MY) so that both pin edges face the
# channel between them. The channel's rows start on the site grid and are
# 14.04 um wide, with a 1 um halo on either side.
set wide [$db findMaster fakeram7_64x256]
set macro_width [expr {[$wide getWidth] / double($dbu)}]
set macro_height [expr {[$wide getHeight] / double($dbu)}]
set halo 1.0
set channel_rows [expr {260 * $site_width}]

proc place_pair {left right x y} {
  global core_left macro_width halo channel_rows site_width
  set row_start [expr {$x + $macro_width + $halo}]
  set row_start [expr {$core_left + ceil(($row_start - $core_left) / $site_width - 1e-6) * $site_width}]
  set left_x [expr {$row_start - $halo - $macro_width}]
  set right_x [expr {$row_start + $channel_rows + $halo}]
  place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0
  return [expr {$right_x + $macro_width}]
}

# Macro pins sit on M4 tracks when a macro's origin lies on the 48 nm grid.
proc on_track {y} {
  expr {floor($y / 0.048 + 1e-6) * 0.048}
}

# Pair spacing
# Neighbouring pairs stand at least 72 nm apart, the M4 spacing to wide
# metal, since each macro's obstruction covers M4 to its edge. Pairs placed
# a few nanometres apart broke that rule at every joint.
set pair_spacing 0.072

# Column buffer
# Three pairs along the north edge, west to east depth, features A and
# features B, with bank 0 on the left of each pair and bank 1 on the right.
set column_y [on_track [expr {$core_top - $macro_height}]]
set x $core_left
foreach role {depth feat_a feat_b} {
  set x [place_pair [macro_named "u_col_buffer*u_bank0_${role}*"] \
    [macro_named "u_col_buffer*u_bank1_${role}*"] $x $column_y]
  set x [expr {$x + $pair_spacing}]
}

# Ray buffer
# Three pairs across the middle, channel group g in macros 2g (left) and 2g+1
# (right). The MAC band above the row and the merge band below it get equal
# heights, since they hold about equal logic: the lanes with the column read
# registers, and the ray read register with the merge adders and record path.
set bands [expr {$column_y - $core_bottom - $macro_height}]
set ray_y [on_track [expr {$core_bottom + $bands / 2.0}]]
set x $core_left
for {set group 0} {$group < 3} {incr group} {
  set x [place_pair [macro_named "u_ray_buffer*u_ray[expr {2 * $group}]*"] \
    [macro_named "u_ray_buffer*u_ray[expr {2 * $group + 1}]*"] $x $ray_y]
  set x [expr {$x + $pair_spacing}]
}

# Angle table
# At the west end of the merge band, right under the first ray buffer pair,
# where it stands above no pins and in no pin channel's mouth. It is read
# once a column, so its place hardly bears on timing. Its pins face east.
set table [macro_named "u_angle_table*"]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$table getName] \
  -location [list $core_left [on_track [expr {$ray_y - $table_height}]]] -orientation MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
