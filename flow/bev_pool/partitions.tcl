# Partition placement

# u_part0 to u_part2 form the lower row from west to east and u_part3 to
# u_part5 the upper one, so camera N and N + 3 share a column, a stagger
# group and a distribution stage. All stand in R0 with their pins facing
# south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel 10.0
set strip 45.0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bev_partition"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[dict size $partitions] != 6} {
  error "partitions.tcl: found [dict size $partitions] partitions, expected six"
}

set master [[dict get $partitions u_part0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Origins
# x steps by the partition and a channel, rounded down to 0.432 um so that the
# partition's M5 pins stay on the top's M5 tracks. y is kept on the row grid.
for {set camera 0} {$camera < 6} {incr camera} {
  set column [expr {$camera % 3}]
  set row [expr {$camera / 3}]
  set x [expr {$channel + $column * ($width + $channel)}]
  set x [expr {floor($x / 0.432 + 1e-6) * 0.432}]
  set y [expr {$strip + $channel + $row * ($height + $channel)}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  place_macro -macro_name u_part$camera -location [list $x $y] -orientation R0
  [dict get $partitions u_part$camera] setPlacementStatus LOCKED
  puts [format "Partition u_part%d at %.3f %.3f" $camera $x $y]
}
