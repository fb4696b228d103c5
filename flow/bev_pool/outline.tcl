# Top outline from the partition's outline

set db [ord::get_db]
set partition [$db findMaster bev_partition]
if {$partition eq "NULL"} {
  error "outline.tcl: no bev_partition master among the LEFs"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# Array and strip
# Two rows of three partitions, with a 10 um channel between neighbours and
# along the west, east and north edges. The strip along the south edge holds
# the top's logic, and a channel separates it from the lower row. The strip
# is 45 um high: at 30 um the merge FIFOs and their read muxes overflowed
# global routing by thousands of tracks, and the clock tree read 100 ps later
# on those routes than on the estimate it was balanced with. Width is
# rounded to 0.432 um, where the site (54 nm) and the M5 tracks (48 nm) meet,
# and height to two rows.
set channel 10.0
set strip 45.0
set width [expr {3 * $partition_width + 4 * $channel}]
set height [expr {$strip + 2 * $partition_height + 3 * $channel}]
set die_width [expr {ceil($width / 0.432 - 1e-6) * 0.432}]
set die_height [expr {ceil($height / 0.54 - 1e-6) * 0.54}]

# Core
# Eight rows of margin keep cells off the pins on the die edge.
set margin 2.16
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Outline: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
