# Read-back of one stand-alone SDC against the port slacks of the committed one

source [file join [file dirname [info script]] handoff_session.tcl]

set limit $::env(HANDOFF_SLACK_LIMIT)

# The file is read as it stands, in a session that has read nothing else.
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  fail "[file tail $::env(HANDOFF_SDC)] does not read: $message"
}

set budgets {}
foreach call $delays {
  lassign $call command arguments
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach port [lindex [delay_call $arguments] end] {
    dict set budgets $port $direction
  }
}

set stream [open $::env(HANDOFF_SLACKS)]
set expected {}
foreach line [split [string trim [read $stream]] \n] {
  if {[llength $line] != 4} {
    fail "unparsed line '$line' in $::env(HANDOFF_SLACKS)"
  }
  lassign $line port direction setup hold
  dict set expected $port [list $direction $setup $hold]
}
close $stream
if {![dict size $expected]} {
  fail "no port slacks in $::env(HANDOFF_SLACKS)"
}

# Budgeted ports
set findings {}
foreach port [dict keys $expected] {
  if {![dict exists $budgets $port]} {
    lappend findings "$port has no budget"
  } elseif {[dict get $budgets $port] ne [lindex [dict get $expected $port] 0]} {
    lappend findings "$port has a budget as [dict get $budgets $port]"
  }
}
foreach port [dict keys $budgets] {
  if {![dict exists $expected $port]} {
    lappend findings "$port has a budget that the committed constraints do not give"
  }
}

# Setup and hold slack of every budgeted port
set largest 0.0
set worst "none"
dict for {port figures} $expected {
  lassign $figures direction setup hold
  foreach side {max min} committed [list $setup $hold] name {setup hold} {
    set slack [port_slack $port $side]
    if {$slack eq "none" || $committed eq "none"} {
      if {$slack ne $committed} {
        lappend findings "$port $name slack $slack, committed $committed"
      }
      continue
    }
    set difference [expr {abs($slack - $committed)}]
    if {$difference > $largest} {
      set largest $difference
      set worst "$port $name, $slack against $committed ps"
    }
    if {$difference > $limit} {
      lappend findings [format "%s %s slack %.3f ps, committed %.3f ps" $port $name $slack $committed]
    }
  }
}

if {[llength $findings]} {
  fail "[llength $findings] differences over $limit ps or in the budgets, such as: [join [lrange $findings 0 4] {; }]"
}
puts [format "HANDOFF PASS %s: %d ports, setup and hold within %s ps of the committed constraints, largest difference %.3f ps (%s)" \
  $label [dict size $expected] $limit $largest $worst]
