# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 cross the whole
# partition, over the macros too, and the top joins the M6 straps, which are
# the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Straps at row ends beside macros
# A row that stops at a macro's halo has straps on one side only, so a cell
# at its end can sit a whole pitch from its nearest via, twice the reach of
# a cell in an open row. The buffers on the SRAM clock pins stand at these
# ends and drew the partition's worst drop there. Where the regular straps
# leave a row end more than half a pitch away, a pair is added just inside
# it. The grid starts with ground, so VSS lies west of VDD in every pair,
# and an offset places the centre of a pair's VSS strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set end_inset 0.4

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  if {$west > $core_left + $end_inset} {
    lappend row_ends [list west $west]
  }
  if {$east < $core_right - $end_inset} {
    lappend row_ends [list east $east]
  }
}

foreach row_end [lsort -unique $row_ends] {
  lassign $row_end side x
  set reach 0.0
  foreach net_shift [list 0.0 [expr {$strap_width + $strap_spacing}]] {
    set phase [expr {$x - $core_left - $strap_offset - $net_shift}]
    if {$side eq "west"} {
      set gap [expr {fmod(fmod(-$phase, $strap_pitch) + $strap_pitch, $strap_pitch)}]
    } else {
      set gap [expr {fmod(fmod($phase, $strap_pitch) + $strap_pitch, $strap_pitch)}]
    }
    set reach [expr {max($reach, $gap)}]
  }
  if {$reach <= $strap_pitch / 2} {
    continue
  }
  if {$side eq "west"} {
    set first [expr {$x + $end_inset + $strap_width / 2}]
  } else {
    set first [expr {$x - $end_inset - $pair_width + $strap_width / 2}]
  }
  puts "grid.tcl: strap pair at [format %.3f $first] um for the $side row end at $x um"
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset [expr {$first - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# Their supply pins are M4 stripes across the whole macro, joined to the M5
# straps that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_128x64} -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}
