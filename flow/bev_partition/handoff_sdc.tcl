# Stand-alone SDC of one mode and corner, with the port slacks and clock latencies of the committed one

source [file join [file dirname [info script]] handoff_session.tcl]

set committed $::env(HANDOFF_SDC)
set ::clock_tree_built 1

# Ideal edges of every clock
proc clock_edges {} {
  sta::with_output_to_variable text {report_clock_properties}
  set edges {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp "\n[string map {. \\.} $name]\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> period rise fall]} {
      fail "no waveform of $name in report_clock_properties"
    }
    dict set edges $name [list $rise $fall]
  }
  return $edges
}

# Early and late arrival of one clock edge at a pin, less its ideal time
# The edge may reach the pin either way up, but not both. The result is
# empty where the timer brings the edge to the pin in no transition.
proc edge_arrival {pin clock edge} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  set source [expr {$edge eq "rise" ? "^" : "v"}]
  foreach {- from mark rise_early rise_late fall_early fall_late} \
    [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$from ne $clock || $mark ne $source} {
      continue
    }
    set found {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early eq "---" && $late eq "---"} {
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "unparsed arrival at [get_full_name $pin]: $text"
      }
      lappend found [list $early $late]
    }
    if {[llength $found] > 1} {
      fail "the $edge edge of $clock reaches [get_full_name $pin] both ways up: $text"
    }
    if {![llength $found]} {
      return {}
    }
    lassign [lindex $found 0] early late
    set ideal [lindex [dict get $::edges $clock] [expr {$edge eq "rise" ? 0 : 1}]]
    return [list [expr {$early - $ideal}] [expr {$late - $ideal}]]
  }
  return {}
}

# Tcl words of one command, as written
proc command_words {text} {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  set text [string map [list "\\\n" " "] [string trim $text]]
  for {set i 0} {$i < [string length $text]} {incr i} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      append word $char [string index $text [incr i]]
      continue
    }
    if {$char in {" " "\t" "\n"} && $depth == 0 && !$quoted} {
      if {$word ne ""} {
        lappend words $word
        set word ""
      }
      continue
    }
    switch -- $char {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      "\"" { if {$depth == 0} { set quoted [expr {!$quoted}] } }
    }
    append word $char
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# One delay command with its reference written out
# Input delays add the reference pin's arrival and output delays subtract
# it, late for -max and early for -min, as the timer counts a reference pin.
# A command for both sides becomes one for each.
proc written_delay {text call} {
  lassign $call command arguments
  lassign [delay_call $arguments] clock reference sides flags value ports
  set words [command_words $text]
  if {[lindex $words 0] ne $command} {
    error "a reference reaches $command from inside another command: [string trim $text]"
  }
  set kept {}
  set positional {}
  set written_flags {}
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string match "\{*\}*" $word]} {
      continue
    }
    if {$word in {-clock -reference_pin}} {
      incr i
      continue
    }
    if {[string match -* $word] && ![string is double -strict $word]} {
      lappend kept $word
      lappend written_flags $word
      continue
    }
    lappend positional $word
  }
  if {[llength $positional] != 2 || [lsort $written_flags] ne [lsort $flags]} {
    error "options of $command come from a variable or are unparsed: [string trim $text]"
  }
  set lines {}
  foreach side $sides {
    set number $value
    if {$reference ne ""} {
      set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
      lassign [dict get $::references [list $clock $reference $edge]] early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set number [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    }
    set side_flags [expr {[llength $sides] == 2 ? [list -$side] : {}}]
    set number [format %.3f $number]
    if {$number == 0} {
      set number 0.000
    }
    lappend lines [join [list $command -clock $clock {*}$side_flags {*}$kept $number [lindex $positional 1]] " "]
  }
  list $clock $reference [expr {"-clock_fall" in $flags ? "fall" : "rise"}] [join $lines \n]
}

# Top-level commands of a file, split as read_sdc splits them
proc file_commands {file} {
  set stream [open $file]
  set commands {}
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
      lappend commands $command
      set command ""
    }
  }
  close $stream
  if {$command ne ""} {
    fail "incomplete command at the end of $file"
  }
  return $commands
}

# Bounds that ignore clock latency
# Such a bound ignores an output budget's reference along with the clock
# latency, so where it ends at a budgeted output it takes back the reference
# that the budget holds as a number. An input's arrival keeps its reference
# under such a bound (presetn into the core side's synchronizer after ECO 1
# read 4130.5 ps of setup slack with the reference pin and as a number), so a
# bound from an input stays as it is.
set bounds {}
foreach command {set_max_delay set_min_delay} {
  rename $command ::handoff_$command
  proc $command {args} [format {
    lappend ::bounds [list %1$s $args]
    uplevel 1 [linsert $args 0 ::handoff_%1$s]
  } $command]
}

proc written_bound {text call} {
  lassign $call command arguments
  set side [expr {$command eq "set_max_delay" ? "max" : "min"}]
  set value ""
  set ends {from {} to {}}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -rise_from - -fall_from - -to - -rise_to - -fall_to {
        set end [expr {[string match *from $word] ? "from" : "to"}]
        foreach object [lindex $arguments [incr i]] {
          dict lappend ends $end [list [sta::object_type $object] [get_full_name $object]]
        }
      }
      -through - -rise_through - -fall_through - -comment {
        incr i
      }
      -ignore_clock_latency - -reset_path - -rise - -fall {
      }
      default {
        set value $word
      }
    }
  }
  set shift 0.0
  set ports {}
  foreach end {to} {
    set references {}
    foreach object [dict get $ends $end] {
      lassign $object type name
      if {$type ne "Port" || ![dict exists $::budgets $name]} {
        continue
      }
      lassign [dict get $::budgets $name] direction clock reference edge
      if {$reference eq ""} {
        continue
      }
      lassign [dict get $::references [list $clock $reference $edge]] early late
      dict set references [list $clock $reference $edge] [expr {$side eq "max" ? $late : $early}]
      lappend ports $name
    }
    if {![dict size $references]} {
      continue
    }
    set types [lsort -unique [lmap object [dict get $ends $end] {lindex $object 0}]]
    if {[dict size $references] > 1 || $types ne "Port"} {
      error "a bound that ignores clock latency reaches ports of several references, or ports and other objects: [string trim $text]"
    }
    set arrival [lindex [dict values $references] 0]
    set shift [expr {$shift - $arrival}]
  }
  if {![llength $ports]} {
    return [list {} $text]
  }
  set words [command_words $text]
  set position -1
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment}} {
      incr i
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      set position $i
      break
    }
  }
  if {$position < 0 || ![string is double -strict [lindex $words $position]]} {
    error "no bound as a number in: [string trim $text]"
  }
  set number [format %.3f [expr {$value + $shift}]]
  list [format "# The bound ignores clock latency, so it takes back the reference written into the\n# budget of %s (%+.3f ps)\n" \
    [join [lsort -unique $ports] ", "] $shift] "[join [lreplace $words $position $position $number] " "]\n"
}

# Committed constraints, command by command
# Each top-level command runs as read_sdc runs it, and is kept for the
# output: as it stands, as a port delay whose reference is to be written
# out, or not at all where it only looks a reference up. A file that the
# repository holds is read in place of its source command, and one from
# outside it (the sign-off command's procedures) is only run.
set root [file normalize [pwd]]
set all_delays {}

proc process_file {file} {
  set entries {}
  set script [info script]
  info script $file
  foreach command [file_commands $file] {
    set trimmed [string trim $command]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      append ::inlined $command
      lappend entries [list text $command]
      continue
    }
    if {[lindex [command_words $trimmed] 0] eq "source"} {
      set path [file normalize [uplevel #0 [list subst [lindex [command_words $trimmed] end]]]]
      if {[string first $::root/ $path] == 0} {
        set name [string range $path [string length $::root/] end]
        lappend entries [list text "\n# $name, written out in place of its source command\n"]
        lappend entries {*}[process_file $path]
      } else {
        append ::inlined $command
        uplevel #0 $command
      }
      continue
    }
    append ::inlined $command
    set ::delays {}
    set ::bounds {}
    if {[catch {uplevel #0 $command} message]} {
      fail "$file: $message"
    }
    lappend ::all_delays {*}$::delays
    set looks_up [regexp {at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built} $command]
    if {[llength $::bounds] == 1 && "-ignore_clock_latency" in [lindex $::bounds 0 1]} {
      lappend entries [list bound $command [lindex $::bounds 0]]
    } elseif {[llength $::bounds] > 1} {
      fail "[llength $::bounds] path bounds from one command: $trimmed"
    } elseif {![llength $::delays]} {
      if {!$looks_up} {
        lappend entries [list text $command]
      }
    } elseif {!$looks_up && ![string match "*\{\*\}*" $command]} {
      lappend entries [list text $command]
    } elseif {[llength $::delays] == 1} {
      lappend entries [list delay $command [lindex $::delays 0]]
    } else {
      fail "[llength $::delays] port delays from one command that takes a reference: $trimmed"
    }
  }
  info script $script
  return $entries
}
set inlined ""
set entries [process_file [file normalize $committed]]

# The committed constraints as one file, for the timing views
if {[info exists ::env(HANDOFF_INLINED_SDC)] && $::env(HANDOFF_INLINED_SDC) ne ""} {
  set file [open $::env(HANDOFF_INLINED_SDC) w]
  puts -nonewline $file $inlined
  close $file
}
set_propagated_clock [all_clocks]
set edges [clock_edges]

# Budgets and the arrival at their reference pins
set budgets {}
set references {}
foreach call $all_delays {
  lassign $call command arguments
  lassign [delay_call $arguments] clock reference sides flags value ports
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  foreach port $ports {
    dict set budgets $port [list $direction $clock $reference $edge]
  }
  if {$reference eq "" || [dict exists $references [list $clock $reference $edge]]} {
    continue
  }
  set times [edge_arrival [get_pins $reference] $clock $edge]
  if {![llength $times]} {
    fail "the $edge edge of $clock does not reach the reference pin $reference"
  }
  dict set references [list $clock $reference $edge] $times
}

# Stand-alone text
set body {}
set described {}
foreach entry $entries {
  lassign $entry kind text call
  if {$kind eq "text"} {
    lappend body $text
    continue
  }
  if {$kind eq "bound"} {
    if {[catch {written_bound $text $call} written]} {
      fail $written
    }
    lappend body {*}$written
    continue
  }
  if {[catch {written_delay $text $call} written]} {
    fail $written
  }
  lassign $written clock reference edge lines
  if {$reference ne "" && [list $clock $reference $edge] ne $described} {
    set described [list $clock $reference $edge]
    lassign [dict get $references $described] early late
    lappend body [format "# Reference of the budgets below: %s at %s,\n# %.3f ps late, %.3f ps early\n" \
      $clock $reference $late $early]
  }
  lappend body "$lines\n"
}

# A variable that only fed a reference is dropped with it.
set dropped 1
while {$dropped} {
  set dropped 0
  set kept {}
  for {set i 0} {$i < [llength $body]} {incr i} {
    set text [lindex $body $i]
    set words [command_words $text]
    if {[lindex $words 0] eq "set" && [llength $words] == 3} {
      set name [lindex $words 1]
      set others [join [lreplace $body $i $i] ""]
      if {![regexp [format {\$\{?%s\M} $name] $others]} {
        set dropped 1
        continue
      }
    }
    lappend kept $text
  }
  set body $kept
}

# Blank lines left twice over by dropped commands
set text [regsub -all {\n{3,}} [join $body ""] "\n\n"]
if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built|^\s*source\s).*$} $text line]} {
  fail "the stand-alone SDC still looks outside itself: $line"
}

set spef [file tail $::env(HANDOFF_SPEF)]
set database [file tail $::env(HANDOFF_DEF)]
set file [open $::env(HANDOFF_OUTPUT_SDC) w]
puts $file "# $level in $mode mode at $corner, written by make handoff from $committed"
puts $file "# Generated by flow/bev_partition/handoff_sdc.tcl on $database with $spef; do not edit."
puts $file "# The committed constraints take each port budget's reference from a pin of this layout."
puts $file "# Here it is written out as that pin's clock arrival at $corner: input delays add it and"
puts $file "# output delays subtract it, the late arrival for -max and the early one for -min. The"
puts $file "# figures hold at $corner with the clocks propagated through the final tree."
puts $file ""
puts -nonewline $file [string trimright $text]
puts $file "\n\n# Clock tree\nset_propagated_clock \[all_clocks\]"
close $file
puts "HANDOFF WRITTEN $label: [file tail $::env(HANDOFF_OUTPUT_SDC)], [dict size $budgets] budgeted ports,\
  [dict size $references] references"

# Port slacks with the committed constraints
set file [open $::env(HANDOFF_SLACKS) w]
foreach port [lsort -dictionary [dict keys $budgets]] {
  puts $file [list $port [lindex [dict get $budgets $port] 0] [port_slack $port max] [port_slack $port min]]
}
close $file

# Clock latency
# A register's latency is the arrival of its active edge less the edge's
# ideal time. The mean is over the midpoints of early and late arrival, as
# the port budgets count it, min is the earliest early arrival and max the
# latest late one. Macros have no place in the tree's balance and are left
# out, as are the partitions at the top, whose clock pins get rows of their
# own.
proc register_latencies {clock} {
  set times {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        continue
      }
      dict set times [get_full_name $pin] [edge_arrival $pin $clock $edge]
    }
  }
  return $times
}

proc block_latencies {clock} {
  set times {}
  foreach pin $::block_pins {
    set time [edge_arrival $pin $clock rise]
    if {[llength $time]} {
      dict set times [get_full_name $pin] $time
    }
  }
  return $times
}

proc mean_of {times} {
  expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2.0}}]] / [llength $times]}
}

proc latency_row {clock sinks times} {
  if {![llength $times]} {
    return [format "%-6s %-3s %-10s %-12s %6d %8s %8s %8s" $::mode $::corner $clock $sinks 0 - - -]
  }
  set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set latest [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
  format "%-6s %-3s %-10s %-12s %6d %8.1f %8.1f %8.1f" $::mode $::corner $clock $sinks [llength $times] \
    [mean_of $times] $earliest $latest
}

set block $::env(HANDOFF_BLOCK)
set block_pins {}
if {$block ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name == $block"] {
    lappend block_pins [get_pins [get_full_name $cell]/clk]
  }
  if {![llength $block_pins]} {
    fail "no instance of $block"
  }
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# With the committed constraints
# The mean over the registers that the active edge reaches must be the one
# that the port budgets take.
set committed_times {}
foreach clock $clocks {
  set reached {}
  dict for {pin time} [register_latencies $clock] {
    if {[llength $time]} {
      dict set reached $pin $time
    }
  }
  if {[dict size $reached]} {
    set mean [mean_of [dict values $reached]]
    set reference [mean_clock_arrival $clock]
    puts [format "%s: %d registers reached, mean %.3f ps, mean_clock_arrival %.3f ps" \
      $clock [dict size $reached] $mean $reference]
    if {abs($mean - $reference) > 0.01} {
      fail [format "mean arrival of %s %.3f ps, not the %.3f ps that the budgets take" $clock $mean $reference]
    }
  }
  dict set committed_times $clock [dict merge $reached [block_latencies $clock]]
}

# Clock gates held open
# ASAP7's clock gates give their falling arc a condition that the test
# enable at 1 makes true, and the timer then drops their unconditioned arc,
# which holds the rising one. With scan_en held at 1 by case analysis, as
# in shift, no rising edge passes a clock gate, so the latency is measured
# with these ports left free. That changes no delay on a path that the
# edge takes with the committed constraints, which is checked.
foreach port $::env(HANDOFF_LATENCY_FREE) {
  unset_case_analysis [get_ports $port]
}
set rows {}
foreach clock $clocks {
  set times [register_latencies $clock]
  set missing {}
  dict for {pin time} $times {
    if {![llength $time]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] registers of $clock not reached by their active edge, such as [lrange $missing 0 2]"
  }
  set blocks [block_latencies $clock]
  set now [dict merge $times $blocks]
  dict for {pin time} [dict get $committed_times $clock] {
    if {![dict exists $now $pin] || abs([lindex [dict get $now $pin] 0] - [lindex $time 0]) > 0.01
        || abs([lindex [dict get $now $pin] 1] - [lindex $time 1]) > 0.01} {
      fail "$clock reaches $pin otherwise with [join $::env(HANDOFF_LATENCY_FREE) {, }] left free"
    }
  }
  lappend rows [latency_row $clock registers [dict values $times]]
  dict for {pin time} $blocks {
    lappend rows [latency_row $clock $pin [list $time]]
  }
}
set file [open $::env(HANDOFF_LATENCY) w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
