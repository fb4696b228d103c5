# ECO 1 on release 1.0's final top: the patched bridge's logic in, routed

# The session reads release 1.0's final database and the edits that
# eco/cones.py wrote from both synthesized netlists. The changed registers
# keep their cells and places; only their D pins move to the new logic, and
# the logic that fed them alone is swept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/5_route.sdc

remove_fillers
source $::env(POOL_FLOW)/eco_edits.tcl
set moved [dict create]
set rules_changed [dict create]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(ECO1_EDITS)
set report [open $::env(ECO1_REPORT) w]

# Registers by the names that synthesis gave them, without the cell suffix
# and the database's escapes
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> base]} {
    dict set register_of $base $inst
  }
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

proc output_pin {iterm} {
  expr {[$iterm getIoType] eq "OUTPUT"}
}

# A port's net at the end of its chain of buffers
# The port buffer and the hold buffers that release 1.0's shift hold repair
# put in front of the port's own register come first, so that a new
# register on the port takes the same hold delay. presetn to the core side's
# copy missed hold in shift by 83 ps at SS straight after its port buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![output_pin $iterm]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc leaf_net {key} {
  lassign $key kind name pin
  switch $kind {
    register {
      if {![dict exists $::register_of $name]} {
        error "eco1: no register $name"
      }
      set net [[[dict get $::register_of $name] findITerm $pin] getNet]
    }
    port {
      set net [port_net $name]
    }
    pin {
      set net [[[$::block findInst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco1: leaf $key has no net"
  }
  return $net
}

# New nets and registers
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set created {}
foreach entry $eco_added_registers {
  lassign $entry name master sibling pins leaves
  set flop [odb::dbInst_create $block [master_of $master] $name]
  regexp {^([^$]+)} $name -> base
  dict set register_of $base $flop
  set twin [dict get $register_of $sibling]
  [$flop findITerm CLK] connect [[$twin findITerm CLK] getNet]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect [$block findNet $net]
  }
  foreach {pin key} $leaves {
    if {[output_pin [$flop findITerm $pin]]} {
      set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _} $base]_$pin"]
      [$flop findITerm $pin] connect $net
    }
  }
  lappend created $flop
  puts $report "added register $name ($master), clocked as $sibling"
}

# New logic
foreach entry $eco_cells {
  lassign $entry name master pins leaves
  set cell [odb::dbInst_create $block [master_of $master] $name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect [$block findNet $net]
  }
  lappend created $cell
}

# Leaves of the new logic and registers
foreach entry [concat $eco_added_registers $eco_cells] {
  if {[llength $entry] == 5} {
    lassign $entry name master sibling pins leaves
  } else {
    lassign $entry name master pins leaves
  }
  set inst [$block findInst $name]
  foreach {pin key} $leaves {
    set iterm [$inst findITerm $pin]
    if {![output_pin $iterm]} {
      $iterm connect [leaf_net $key]
    }
  }
}

# Changed registers onto their new logic
set old_nets {}
foreach entry $eco_roots {
  lassign $entry base kind target
  set flop [dict get $register_of $base]
  set pin [$flop findITerm D]
  lappend old_nets [$pin getNet]
  $pin disconnect
  if {$kind eq "net"} {
    $pin connect [$block findNet $target]
  } else {
    $pin connect [leaf_net $target]
  }
  puts $report "changed register [$flop getName]: D onto [[$pin getNet] getName]"
}

# Logic that fed only the old D pins
proc unloaded {net} {
  foreach iterm [$net getITerms] {
    if {![output_pin $iterm]} {
      return 0
    }
  }
  expr {[llength [$net getBTerms]] == 0}
}
set removed {}
set destroyed [dict create]
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $net] || ![unloaded $net]} {
    continue
  }
  set drivers [$net getITerms]
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[output_pin $iterm] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net isSpecial]} {
      continue
    }
    if {[output_pin $iterm]} {
      lappend outputs $input_net
    } else {
      lappend inputs $input_net
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict set destroyed $output 1
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
foreach line [lsort $removed] {
  puts $report "removed $line"
}

# First places: each new cell at the mean of the placed cells it connects to
proc mean_place {inst} {
  set count 0
  set x 0
  set y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $created {
    set place [mean_place $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $created {
  if {![$inst isPlaced]} {
    error "eco1: [$inst getName] connects to no placed cell"
  }
}
# Surplus hold buffers on the paths that flat timing missed
# Release 1.0's repair put hold buffers on m_rec_tready's branch to the
# worst port registers and on scan_in[10]. With the ECO's clock sinks, flat
# timing at SS missed setup on both by up to 2.9 ps, while their hold
# through each named buffer at FF, in func and shift, exceeds its own delay
# there by at least 15 ps (eco.mk gives the figures). Each named buffer goes,
# and its loads move onto its input net.
foreach name $::env(ECO1_REMOVE_BUFFERS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  set master [$inst getMaster]
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[output_pin $iterm]} {
      lappend output $net
    } else {
      lappend input $net
    }
  }
  if {[$master isSequential] || [llength $input] != 1 || [llength $output] != 1
      || [llength [[lindex $output 0] getBTerms]]} {
    error "eco1: $name ([$master getName]) is not a buffer between two cells"
  }
  set input [lindex $input 0]
  set output [lindex $output 0]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  lappend removed "$name [$master getName]"
  puts $report "removed hold buffer $name [$master getName]: [llength $loads] loads onto [$input getName]"
}
puts $report "cells added [llength $created], cells removed [llength $removed]"
close $report

source $::env(POOL_FLOW)/eco_route.tcl
