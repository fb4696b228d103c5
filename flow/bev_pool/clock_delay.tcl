# Clock delay elements

# A buffer's falling edge is slower than its rising one (BUFx4 at SS: 29.3 ps
# against 25.0 ps), and a chain of thirty of them delays the falling edge of
# the shift pulse 130 ps more than the rising one, which eats the stagger
# groups' edge offsets. Each delay element is therefore a pair of equal
# inverters, through which both edges take one rising and one falling output.
set ::delay_inverter INVx4_ASAP7_75t_L
set ::delay_pairs 0

# Moves the loads onto the output of a new inverter pair placed at location
proc insert_delay_pair {loads location prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::delay_inverter]
  set source [[lindex $loads 0] getNet]
  set index [incr ::delay_pairs]
  while {[$block findInst ${prefix}_a_$index] ne "NULL"} {
    set index [incr ::delay_pairs]
  }
  set first [odb::dbInst_create $block $master ${prefix}_a_$index]
  set second [odb::dbInst_create $block $master ${prefix}_b_$index]
  set middle [odb::dbNet_create $block ${prefix}_mid_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $middle setSigType CLOCK
  $output setSigType CLOCK
  [$first findITerm A] connect $source
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  lassign $location x y
  foreach inst [list $first $second] {
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Input pins on a net, its driver left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
