# One level's final database at one corner, and what its constraints set at the ports

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "$level $mode $corner"

proc fail {text} {
  puts "HANDOFF FAIL $::label: $text"
  exit 1
}

set inputs [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_LEFS) \
  [list $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
if {[catch {read_spef $::env(HANDOFF_SPEF)} message]} {
  fail "parasitics not read: $message"
}

# Parasitics
# A driver with no load has no net in the SPEF and times nothing, so only
# loaded drivers count against the limit.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "unparsed annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set others [lsearch -all -inline -not -exact \
    [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}] $name]
  if {[llength $others]} {
    lappend loaded $name
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "no count of partly annotated drivers"
}
if {[llength $loaded] + $partial > $::env(HANDOFF_UNANNOTATED_LIMIT)} {
  fail "[expr {[llength $loaded] + $partial}] loaded drivers lack parasitics, such as [lrange $loaded 0 4]"
}
puts "parasitics: [llength $loaded] loaded drivers unannotated, $partial partly"

# Port delays as the timer takes them
# Every call is kept with its arguments expanded, which gives each budget's
# ports, clock and reference pin.
set delays {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::handoff_$command
  proc $command {args} [format {
    lappend ::delays [list %1$s $args]
    uplevel 1 [linsert $args 0 ::handoff_%1$s]
  } $command]
}

# Clock, reference, sides, flags, value and port names of one recorded call
proc delay_call {arguments} {
  set clock ""
  set reference ""
  set flags {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {
        set clock [get_name [get_clocks [lindex $arguments [incr i]]]]
      }
      -reference_pin {
        set reference [get_full_name [get_pins [lindex $arguments [incr i]]]]
      }
      -rise - -fall - -max - -min - -add_delay - -clock_fall - -level_sensitive -
      -network_latency_included - -source_latency_included {
        lappend flags $word
      }
      default {
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    error "delay with [llength $positional] positional arguments: $arguments"
  }
  lassign $positional value objects
  set ports {}
  foreach object $objects {
    foreach port [get_ports $object] {
      lappend ports [get_full_name $port]
    }
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in $flags || ("-max" ni $flags && "-min" ni $flags)} {
      lappend sides $side
    }
  }
  list $clock $reference $sides $flags $value $ports
}

# Worst setup and hold slack of a port, or "none"
proc port_slack {port side} {
  set slack [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  format %.3f $slack
}
