# Scan segments reordered by clock leaf after the tree

# A hop between flops on different leaves of the tree sees their skew and
# the derates below their common point, and hold repair pays for it with
# buffers. Each segment keeps its flops and its ends, and is reordered so
# that the flops of one leaf follow each other. Leaves go in bands of 8 um,
# bottom to top, east and west in turn, by their flops' mean place. The new
# order goes beside the one from placement, which this step reads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Segments as stitched after global placement
set segments [dict create]
set order_file [open $::env(POOL_SCAN)/segments_order.txt]
foreach line [split [read $order_file] \n] {
  set space [string first " " $line]
  if {$space < 0} {
    continue
  }
  set inst [$block findInst [string range $line [expr {$space + 1}] end]]
  if {$inst eq "NULL"} {
    error "scan_reorder.tcl: no flop [string range $line [expr {$space + 1}] end]"
  }
  dict lappend segments [string range $line 0 [expr {$space - 1}]] $inst
}
close $order_file

# Buffers left driving nothing once their scan input has moved
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

set band [expr {8 * $dbu}]
set segment_file [open $::env(POOL_SCAN)/segments_after_tree.txt w]
puts $segment_file "# segment input output length inverted wire_um"
set order_file [open $::env(POOL_SCAN)/segments_after_tree_order.txt w]
set crossings_before 0
set crossings_after 0
dict for {j flops} $segments {
  set first_input [[[lindex $flops 0] findITerm SI] getNet]

  # Segment end: the pin nearest the last flop on the way to scan_out whose
  # net serves the scan path alone. Repair may have put a buffer on the last
  # flop's output that also feeds functional logic, and that buffer must stay
  # with the flop.
  set end_pin [$block findBTerm "scan_out\[$j\]"]
  set net [$end_pin getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      break
    }
    set end_pin [$driver findITerm A]
    set net [$end_pin getNet]
  }

  # Leaves and their order
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set places {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center_of $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend places [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count / $band}]]
  }
  set ordered {}
  set east 1
  foreach row [lsort -integer -unique [lmap place $places { lindex $place 2 }]] {
    set run [lsort -integer -index 1 [lsearch -all -inline -integer -index 2 $places $row]]
    if {!$east} {
      set run [lreverse $run]
    }
    foreach place $run {
      set members [lmap flop [dict get $leaves [lindex $place 0]] { list $flop {*}[center_of $flop] }]
      set members [lsort -integer -index 1 $members]
      if {!$east} {
        set members [lreverse $members]
      }
      lappend ordered {*}[lmap member $members { lindex $member 0 }]
    }
    set east [expr {!$east}]
  }

  # Synchronizer rule
  set end [expr {[llength $ordered] - 1}]
  for {set i $end} {$i >= 0} {incr i -1} {
    if {![string match {*sync.meta*} [[lindex $ordered $i] getName]]} {
      break
    }
  }
  if {$i != $end} {
    set keep [lindex $ordered $i]
    set ordered [lreplace $ordered $i $i]
    lappend ordered $keep
  }

  # Restitching
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set driver_net $first_input
  set previous ""
  set wire 0
  lassign [center_of [lindex $ordered 0]] last_x last_y
  foreach flop $ordered {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_after
    }
    set previous $leaf
    lassign [center_of $flop] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $driver_net
    set driver_net [[$flop findITerm QN] getNet]
    puts $order_file "$j [$flop getName]"
  }
  $end_pin disconnect
  $end_pin connect $driver_net

  set length [llength $ordered]
  set partition [expr {$j < 8 ? "u_part0" : "u_part3"}]
  puts $segment_file [format "%d %s/scan_out\[%d\] scan_out\[%d\] %d %d %.1f" \
    $j $partition [expr {$j % 8}] $j $length [expr {$length % 2}] [expr {$wire / double($dbu)}]]
}
close $segment_file
close $order_file
puts "Scan reorder: hops between clock leaves $crossings_before before, $crossings_after after;\
 [remove_idle_buffers $block] idle buffers removed"
