# Top scan segments and the scan enable tree, from the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops
# Every register but the TAP's and the reset synchronizers' is an SDFH by
# now, the APB side's included, whose clock mux passes shift_clk0 in shift.
# A synchronizer's first stage (meta in each bev_sync) must not end a
# segment, since scan_out would then carry a metastable value off the chip.
set segment_count 16
set synchronizer_pattern {*sync.meta*}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $segment_count} {
  error "scan_chains.tcl: $flop_count scan flops for $segment_count segments"
}

# Stripes
# The strip runs the width of the die and is about 30 um high, so segment k
# takes the k-th of sixteen stripes from west to east, each with an equal
# share of the flops, in bands of four rows, bottom to top, east and west in
# turn. Segments 0 to 7 follow u_part0's chains and 8 to 15 u_part3's. Hops
# stay a few microns long, and some join flops behind different clock gates,
# whose skew hold repair pays for. Ordering by clock branch first took those
# buffers from 10,000 to 3,200 after the tree, but the longer hops overflowed
# global routing six times over, so we keep the stripes.
set by_x [lsort -integer -index 1 $flops]
set band [expr {int(4 * 0.27 * $dbu)}]
set segments {}
for {set k 0} {$k < $segment_count} {incr k} {
  set first [expr {$k * $flop_count / $segment_count}]
  set last [expr {($k + 1) * $flop_count / $segment_count - 1}]
  set rows {}
  foreach flop [lrange $by_x $first $last] {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set segment {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend segment {*}$row
    set east [expr {!$east}]
  }

  # Synchronizer rule
  set end [expr {[llength $segment] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if {![string match $synchronizer_pattern [[lindex $segment $i 0] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan_chains.tcl: a segment holds only synchronizer first stages"
  }
  if {$i != $end} {
    set keep [lindex $segment $i]
    set segment [lreplace $segment $i $i]
    lappend segment $keep
  }
  lappend segments [lmap flop $segment { lindex $flop 0 }]
}

# Stitching
# Segment j (0 to 7) continues chain j from u_part0's scan_out[j], and
# segment 8 + j continues chain 8 + j from u_part3's scan_out[j]. SDFH has
# only QN, so every flop inverts, and a segment of odd length gives its data
# out inverted. The last flop drives scan_out through a buffer, to keep the
# wire to the pin off its functional net.
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
file mkdir $::env(POOL_SCAN)
set segment_file [open $::env(POOL_SCAN)/segments.txt w]
puts $segment_file "# segment input output length inverted wire_um"
set order_file [open $::env(POOL_SCAN)/segments_order.txt w]

for {set j 0} {$j < $segment_count} {incr j} {
  set segment [lindex $segments $j]
  set partition [expr {$j < 8 ? "u_part0" : "u_part3"}]
  set bit [expr {$j % 8}]
  set source [[$block findInst $partition] findITerm "scan_out\[$bit\]"]
  set driver_net [$source getNet]
  if {$driver_net eq "NULL"} {
    set driver_net [odb::dbNet_create $block "${partition}_scan_out_$bit"]
    $source connect $driver_net
  }
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan_chains.tcl: $partition/scan_out\[$bit\] already drives [[$iterm getInst] getName]"
    }
  }
  lassign [center_of [lindex $segment 0]] last_x last_y
  set pin_box [$source getBBox]
  set wire [expr {abs([$pin_box xMin] - $last_x) + abs([$pin_box yMin] - $last_y)}]

  foreach flop $segment {
    lassign [center_of $flop] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $driver_net

    set output [$flop findITerm QN]
    set driver_net [$output getNet]
    if {$driver_net eq "NULL"} {
      set driver_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $driver_net
    }
    puts $order_file "$j [$flop getName]"
  }

  # Scan output
  # The RTL ties scan_out low until the segments are stitched.
  set out_net [[$block findBTerm "scan_out\[$j\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    set master [[$tie getMaster] getName]
    if {[string match TIELO* $master]} {
      $iterm disconnect
      odb::dbInst_destroy $tie
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "Y"} {
      # A port buffer from placement stays and takes the segment's end.
      set port_buffer $tie
    } else {
      error "scan_chains.tcl: scan_out\[$j\] is driven by [$tie getName] ($master)"
    }
  }
  if {[info exists port_buffer]} {
    set input [$port_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    $input connect $driver_net
    unset port_buffer
  } else {
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$j"]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED
  }

  set length [llength $segment]
  puts $segment_file [format "%d %s/scan_out\[%d\] scan_out\[%d\] %d %d %.1f" \
    $j $partition $bit $j $length [expr {$length % 2}] [expr {$wire / double($dbu)}]]
  puts [format "Scan segment %d: %d flops from %s, %s, about %.0f um of wire" $j $length $partition \
    [expr {$length % 2 ? "inverted" : "not inverted"}] [expr {$wire / double($dbu)}]]
}
close $segment_file
close $order_file

# Scan enable tree
# Leaf buffers serve the enable pins within 12 um tiles, branch buffers the
# leaves within 48 um tiles, and one root buffer the branches. The port
# buffer and any buffers that placement put on the enable go first. The six
# partitions' scan_en pins get leaves of their own.
proc buffer_tiles {block loads master tile prefix} {
  set groups {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [center_of [$iterm getInst]] x y
    }
    dict lappend groups "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $groups {
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set source_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set enable_pins {}
set frontier [list [list $source_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] || [string match ICG* $master]} {
        if {$pin ne "SE" || $inverted} {
          error "scan_chains.tcl: scan_en reaches [$inst getName]/$pin inverted or off SE"
        }
        lappend enable_pins $iterm
      } elseif {[[$inst getMaster] isBlock]} {
        if {$pin ne "scan_en" || $inverted} {
          error "scan_chains.tcl: scan_en reaches [$inst getName]/$pin inverted"
        }
        lappend enable_pins $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend repeaters $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } else {
        error "scan_chains.tcl: scan_en reaches [$inst getName] ($master)"
      }
    }
  }
  set frontier $next
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach pin $enable_pins {
  $pin connect $source_net
}
puts "Scan enable tree: [llength $repeaters] placement buffers removed"

set tile_um [dict create leaf 12 branch 48 root 2000]
set tile_master [dict create leaf BUFx4f_ASAP7_75t_L branch BUFx8_ASAP7_75t_L root BUFx12f_ASAP7_75t_L]
set loads $enable_pins
foreach level {leaf branch root} {
  set loads [buffer_tiles $block $loads [$db findMaster [dict get $tile_master $level]] \
    [expr {[dict get $tile_um $level] * $dbu}] scan_enable_$level]
  puts "Scan enable tree: [llength $loads] $level buffers"
}
foreach input $loads {
  $input connect $source_net
}
puts "Scan enable tree: [llength $enable_pins] enable pins from [$source_net getName]"
