# Scan chains and the scan enable tree, from the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops
# Every register is an SDFH by now. The synchronizers' first stages (the
# register meta in each bev_sync) must not end a chain, since the scan output
# would then carry a metastable value out of the level.
set chain_count 8
set synchronizer_pattern {*sync.meta*}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center_of $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_chains.tcl: $flop_count scan flops for $chain_count chains"
}

# Stripes
# Chain j takes the j-th of eight stripes from west to east, each with an
# equal share of the flops.
set by_x [lsort -integer -index 1 $flops]
set stripes {}
for {set j 0} {$j < $chain_count} {incr j} {
  set first [expr {$j * $flop_count / $chain_count}]
  set last [expr {($j + 1) * $flop_count / $chain_count - 1}]
  lappend stripes [lrange $by_x $first $last]
}

# Order within a stripe
# The chain climbs the west half of its stripe and comes down the east half,
# so that both of its ends lie near the pins on the south edge. Within bands
# of four rows it runs east and west in turn.
set band [expr {int(4 * 0.27 * $dbu)}]

proc serpentine {flops band upward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

set chains {}
foreach stripe $stripes {
  set half [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  set chain [concat [serpentine $west $band 1] [serpentine $east $band 0]]

  # Synchronizer rule
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![string match $synchronizer_pattern [[lindex $chain $k 0] getName]]} {
      break
    }
  }
  if {$k < 0} {
    error "scan_chains.tcl: a chain holds only synchronizer first stages"
  }
  if {$k != $last} {
    set keep [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $keep
  }
  lappend chains [lmap flop $chain { lindex $flop 0 }]
}

# Stitching
# SDFH has only QN, so every flop of a chain inverts, and a chain of odd
# length gives its data out inverted. The last flop drives the scan output
# through a buffer, to keep the wire to the pin off its functional net.
set out_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# chain input output length inverted wire_um"
set order_file [open [file rootname $::env(SCAN_CHAINS_FILE)]_order.txt w]

for {set j 0} {$j < $chain_count} {incr j} {
  set chain [lindex $chains $j]
  set driver_net [$block findNet "scan_in\[$j\]"]
  lassign [center_of [lindex $chain 0]] last_x last_y
  set port_box [[$block findBTerm "scan_in\[$j\]"] getBBox]
  set wire [expr {abs([$port_box xMin] - $last_x) + abs([$port_box yMin] - $last_y)}]

  foreach flop $chain {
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
  # The output was tied low until now.
  set out_net [$block findNet "scan_out\[$j\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_chains.tcl: scan_out\[$j\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$j"]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED

  set length [llength $chain]
  puts $chain_file [format "%d scan_in\[%d\] scan_out\[%d\] %d %d %.1f" \
    $j $j $j $length [expr {$length % 2}] [expr {$wire / double($dbu)}]]
  puts [format "Scan chain %d: %d flops, %s, about %.0f um of wire" $j $length \
    [expr {$length % 2 ? "inverted" : "not inverted"}] [expr {$wire / double($dbu)}]]
}
close $chain_file
close $order_file

# Scan enable tree
# Leaf buffers serve the enable pins within 12 um tiles, branch buffers the
# leaves within 48 um tiles, and one root buffer the branches. Global
# placement has buffered the enable net for its own estimates, and those
# buffers go first.
proc buffer_tiles {block loads master tile prefix} {
  set groups {}
  foreach iterm $loads {
    lassign [center_of [$iterm getInst]] x y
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
      if {[string match SDFH* $master] || [string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
          error "scan_chains.tcl: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted or off SE"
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

set tile_um [dict create leaf 12 branch 48 root 1000]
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
