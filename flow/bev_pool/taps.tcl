# Rows, endcaps and taps

# Rows stop 1 um from every partition. The pieces left beside the partitions,
# in the side margins and the channels between neighbours of one row, are
# under 14 um wide and would get no tap, so they are removed and those
# channels hold only wires. The strip, the channel between the rows and the
# north margin keep full rows.
cut_rows -halo_width_x 1 -halo_width_y 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14.0 * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows: $removed narrow pieces removed"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# Every row piece must hold a tap.
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "Row [$row getName] at [$box xMin] [$box yMin] has no tap"
    incr bare
  }
}
puts "Taps: [llength [$block getRows]] rows, $bare without a tap"
if {$bare} {
  error "taps.tcl: $bare rows without a tap"
}
