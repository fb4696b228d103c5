# Rows, endcaps and taps

# Rows stop 1 um from every macro. The pin channels keep 14.04 um of rows,
# enough for an endcap tap at each end, so no cell there is far from a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 -halo_width_y 1

# Every row piece must hold a tap.
set block [ord::get_db_block]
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
