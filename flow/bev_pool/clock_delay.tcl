# Clock delay elements and arrivals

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

# Mean of the early and late rising arrival at a pin
proc pin_arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock_delay.tcl: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Riser correction
# Sign-off read the upper partitions' clock pins 38 ps later than the flow's
# own timing of the same layout (bev_pool-signoff-full-4, u_part5/clk at 316.5
# against 278.8 ps), on the spine's riser over the lower partition. The
# balance counts those pins that much later.
set ::riser_correction 35.0

# Arrivals at SS on global routes, averaged over several routes
# The top's registers read up to 15 ps apart from one global route to the
# next, and delay pairs are never taken out again, so each figure is the mean
# of a few routes.
proc routed_clock_figures {routes} {
  set figures [dict create top 0.0 pclk 0.0]
  for {set camera 0} {$camera < 6} {incr camera} {
    dict set figures u_part$camera 0.0
  }
  for {set route 0} {$route < $routes} {incr route} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
    dict for {name sum} $figures {
      switch $name {
        top {set value [mean_clock_arrival clk slow]}
        pclk {set value [mean_clock_arrival pclk slow]}
        default {
          set value [pin_arrival $name/clk slow]
          if {$name in {u_part3 u_part4 u_part5}} {
            set value [expr {$value + $::riser_correction}]
          }
        }
      }
      dict set figures $name [expr {$sum + $value / $routes}]
    }
  }
  return $figures
}
