# ECO 2's edits, as eco/eco1.tcl reads them

# eco1.tcl sources this file after it has read ECO 1's final database. It
# joins the edits that eco/cones.py wrote for each scope, gives a leaf on a
# register whose name a tie cell shares as a pin of the register's instance,
# and clocks the TAP's new registers from their own bits' synchronizer.
set joined [dict create eco_changed {} eco_added_registers {} eco_nets {} eco_cells {} eco_roots {}]
foreach edits $::env(ECO2_EDITS) {
  namespace eval ::scope_edits [list source $edits]
  foreach name [dict keys $joined] {
    dict lappend joined $name {*}[set ::scope_edits::$name]
  }
  namespace delete ::scope_edits
}

# Registers by name without the cell suffix, as eco1.tcl looks them up
# The layout flow's tie repair names the tie cell of an asynchronous
# register's set or reset after the register (u_tap.state[3]$_DFF_PN1__26
# beside u_tap.state[3]$_DFF_PN1_), and eco1.tcl keeps the last instance of
# a name.
set instances_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^([^$]+)\$} [string map {\\ {}} [$inst getName]] -> base]} {
    dict lappend instances_of $base $inst
  }
}
proc shared_name {base} {
  expr {[dict exists $::instances_of $base] && [llength [dict get $::instances_of $base]] > 1}
}
proc register_instance {base} {
  foreach inst [dict get $::instances_of $base] {
    if {[[$inst getMaster] isSequential]} {
      return [$inst getName]
    }
  }
  error "eco2: no register named $base"
}

# Leaves on such registers go by their instance, as a pin leaf
proc named_leaves {pins} {
  set named {}
  foreach {pin key} $pins {
    lassign $key kind name leaf_pin
    if {$kind eq "register" && [shared_name $name]} {
      set key [list pin [register_instance $name] $leaf_pin]
    }
    lappend named $pin $key
  }
  return $named
}

# Clock of the TAP's new registers
# cones.py clocks a new register as the release register of its clock with
# the nearest name, u_tap.state[3] for the TAP's, which shares its name with
# a tie cell. Each new TAP register takes instead the clock net of the
# synchronizer flop of its own bit, which launches into it, so that its new
# hold paths start and end on one clock leaf.
set registers {}
foreach entry [dict get $joined eco_added_registers] {
  lassign $entry name master sibling pins leaves
  if {[regexp {^u_tap\.status_(last|seen)\[(\d+)\]} $name -> kind bit]} {
    set sibling "u_tap.u_status_sync.q\[$bit\]"
  }
  if {[shared_name $sibling]} {
    error "eco2: $name would be clocked as $sibling, whose name a second instance shares"
  }
  lappend registers [list $name $master $sibling $pins [named_leaves $leaves]]
}
dict set joined eco_added_registers $registers

set cells {}
foreach entry [dict get $joined eco_cells] {
  lassign $entry name master pins leaves
  lappend cells [list $name $master $pins [named_leaves $leaves]]
}
dict set joined eco_cells $cells

set roots {}
foreach entry [dict get $joined eco_roots] {
  lassign $entry base kind target
  if {[shared_name $base]} {
    error "eco2: changed register $base shares its name with a second instance"
  }
  if {$kind eq "leaf"} {
    set target [lindex [named_leaves [list D $target]] 1]
  }
  lappend roots [list $base $kind $target]
}
dict set joined eco_roots $roots

# The joined edits, for the record and for eco1.tcl
set out [open $::env(ECO2_JOINED) w]
puts $out "# Joined by eco/eco2_edits.tcl from $::env(ECO2_EDITS); do not edit"
dict for {name value} $joined {
  puts $out [list set $name $value]
  set $name $value
}
close $out
