# Pin channels between the macros of a pair

# A soft blockage keeps global placement out of each channel, so the read and
# write registers sit in the bands above and below the macro rows. Repair and
# legalization may still put cells there, which leaves the channels to the
# buffers on the macro pins, the hold buffers and a few BIST muxes. Synthesis
# shares most BIST muxes between macros with equal inputs, so those stay
# outside, where their nets meet.
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Channel mouths
# The read pins of both macros of a pair sit at the foot of their channel,
# and their 512 wires fan out along the row's lower edge to the read
# registers beneath the macros. Logic packed right under the mouth takes the
# tracks those wires need, so a second soft blockage keeps global placement
# out of the area below each mouth and under the macros' inner corners. A
# partial blockage would not serve, since the detailed placer takes it for a
# hard one.
set dbu [$block getDbUnitsPerMicron]
set mouth_depth 5.0
set mouth_reach 10.0

set channels 0
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set left_box [$left getBBox]
  set right_edge {}
  foreach right $macros {
    set right_box [$right getBBox]
    if {[$right getOrient] eq "R0" && [$right_box yMin] == [$left_box yMin]
        && [$right_box xMin] > [$left_box xMax]
        && ($right_edge eq "" || [$right_box xMin] < $right_edge)} {
      set right_edge [$right_box xMin]
    }
  }
  if {$right_edge eq ""} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] \
    $right_edge [$left_box yMax]]
  $blockage setSoft

  set bottom [expr {[$left_box yMin] / double($dbu)}]
  create_blockage -region [list [expr {[$left_box xMax] / double($dbu) - $mouth_reach}] \
    [expr {$bottom - $mouth_depth}] [expr {$right_edge / double($dbu) + $mouth_reach}] $bottom] -soft
  incr channels
}
puts "Pin channels: $channels soft blockages in the channels and below their mouths"
