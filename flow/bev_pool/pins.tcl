# Top pins by edge

proc bus_pins {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Pin groups
# Streams enter and leave beside the strip, the column stream on the west edge
# and the record stream on the east one. Test, clocks, resets, APB and JTAG
# stand on the south edge, west to east in the order of the logic above them.
set column_pins [concat s_col_tvalid s_col_tready [bus_pins {s_col_tdata[*]}] s_col_tlast \
  [bus_pins {s_col_tdest[*]}] [bus_pins {s_col_tuser[*]}] [bus_pins {s_col_free[*]}]]
set record_pins [concat m_rec_tvalid m_rec_tready [bus_pins {m_rec_tdata[*]}] m_rec_tlast \
  [bus_pins {m_rec_tid[*]}] [bus_pins {m_rec_tuser[*]}]]
set south_groups [list \
  [bus_pins {scan_out[*]}] \
  [list test_mode scan_en shift_clk0 shift_clk1 shift_clk2 clk rst_n] \
  [concat pclk presetn psel penable pwrite [bus_pins {paddr[*]}] [bus_pins {pwdata[*]}] \
    [bus_pins {prdata[*]}] pready pslverr irq] \
  [list tck trst_n tms tdi tdo] \
  [bus_pins {scan_in[*]}]]

set placed [concat $column_pins $record_pins {*}$south_groups]
set all_ports [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]
if {[llength [lsort -unique $placed]] != [llength [lsort -unique $all_ports]]} {
  error "pins.tcl places [llength $placed] pins of [llength [lsort -unique $all_ports]] ports"
}

# West and east edges
# About 275 pins on each side share the strip's height, so they alternate
# between M4 and M6, with at least four tracks between pins on one layer.
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc side_pins {pins x} {
  set bottom 3.0
  set top 38.0
  set step [expr {($top - $bottom) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set y [expr {$bottom + $index * $step}]
    if {$index % 2 == 0} {
      place_pin -pin_name $pin -layer M4 -location [list $x [on_track $y 0.012 0.048]] \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M6 -location [list $x [on_track $y 0.016 0.064]] \
        -force_to_die_boundary
    }
    incr index
  }
}

side_pins $column_pins 0
side_pins $record_pins $die_width

# South edge
# One pin every 20 M5 tracks (0.96 um) and 100 tracks between groups, centred
# on the die.
set pitch 0.96
set gap 4.8
set count [llength [concat {*}$south_groups]]
set span [expr {($count - [llength $south_groups]) * $pitch + ([llength $south_groups] - 1) * $gap}]
set x [on_track [expr {($die_width - $span) / 2.0}] 0.012 0.048]
foreach group $south_groups {
  foreach pin $group {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $gap}]
}
