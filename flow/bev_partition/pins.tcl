# Partition pins, all on the south edge

# Pin groups, west to east
# Column pins lie west of record pins, and the clock, reset, configuration,
# BIST and scan pins lie between them. Buses run in bit order.
proc bus_pins {name} {
  lsort -dictionary [lmap port [get_ports $name] { get_name $port }]
}

set column_pins [concat col_tvalid col_tready [bus_pins {col_tdata[*]}] col_tlast \
  [bus_pins {col_tuser[*]}] col_free]
set middle_pins [concat [bus_pins {scan_in[*]}] test_mode scan_en rst_n \
  cfg_valid cfg_ready cfg_write [bus_pins {cfg_addr[*]}] [bus_pins {cfg_wdata[*]}] \
  clk \
  cfg_rvalid cfg_error [bus_pins {cfg_rdata[*]}] mbist_start mbist_done mbist_fail \
  [bus_pins {scan_out[*]}]]
set record_pins [concat rec_tvalid rec_tready [bus_pins {rec_tdata[*]}] rec_tlast \
  [bus_pins {rec_tuser[*]}]]

set placed [concat $column_pins $middle_pins $record_pins]
set all_ports [lmap port [all_inputs] { get_name $port }]
lappend all_ports {*}[lmap port [all_outputs] { get_name $port }]
if {[llength [lsort -unique $placed]] != [llength $all_ports]} {
  error "pins.tcl places [llength $placed] pins of [llength $all_ports] ports"
}

# Pin pitch
# Eight M5 tracks (0.384 um) between pins, and 42 tracks (2 um) between
# groups, spread the 641 pins over the whole edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set track_pitch 0.048
set track_offset 0.012
set pitch [expr {8 * $track_pitch}]
set gap [expr {42 * $track_pitch}]
set span [expr {([llength $placed] - 3) * $pitch + 2 * $gap}]
set center [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x [expr {$center - $span / 2.0}]
set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch) * $track_pitch}]

foreach group [list $column_pins $middle_pins $record_pins] {
  foreach pin $group {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $gap}]
}
