# Shift clock edges at every register of the three stagger groups, flat, at one corner

source [file join [file dirname [info script]] flat_design.tcl]

# Tester waveform and limits (ps)
# Both edges of every pulse draw current, so each counts. The pulses leave
# 1417 ps between groups, and the arrival spread must stay within 200 ps
# of that for every offset to keep 1200 ps.
set period 5000.0
set pulse 250.0
set rising {shift_clk0 0.0 shift_clk1 1667.0 shift_clk2 3333.0}
set offset_limit 1200.0
set spread_limit 200.0

sta::with_output_to_variable clocks {report_clock_properties}
dict for {clock rise} $rising {
  if {![regexp "\n$clock\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $clocks -> clock_period clock_rise clock_fall]} {
    fail "$clock is not in $sdc"
  }
  if {abs($clock_period - $period) > 0.5 || abs($clock_rise - $rise) > 0.5
      || abs($clock_fall - $rise - $pulse) > 0.5} {
    fail "$clock in $sdc has period $clock_period and edges $clock_rise, $clock_fall, not the tester's"
  }
}

# Registers of each group
# Macros are left out, because test mode holds their chip enables low in
# shift.
proc counts_by_level {pins} {
  set counts {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict incr counts [expr {[regexp {^(u_part\d)/} $name -> partition] ? $partition : "top"}]
  }
  return $counts
}

set members {}
set grouped {}
dict for {clock rise} $rising {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    lappend pins $pin
    dict set grouped [get_full_name $pin] $clock
  }
  if {![llength $pins]} {
    fail "no register is clocked by $clock"
  }
  dict set members $clock $pins
  note [format "%-10s %6d registers: %s" $clock [llength $pins] [counts_by_level $pins]]
}

# Every register must be on a shift clock, but for the TAP's on tck.
foreach pin [all_registers -clock tck -edge_triggered -clock_pins] {
  dict set grouped [get_full_name $pin] tck
}
set outside {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [$pin instance]
  if {![dict exists $grouped $name] && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
    lappend outside $name
  }
}
if {[llength $outside]} {
  fail "[llength $outside] registers on no shift clock, such as [lrange $outside 0 4]"
}

# Earliest and latest arrival of each edge (absolute, ps)
# report_arrival gives early:late for each source edge of the clock, as a
# rise or a fall at the pin, whichever reaches it. Windows are kept for
# each group and edge, and for each level within it.
proc widen {windows key early late name} {
  upvar $windows found
  if {![dict exists $found $key]} {
    dict set found $key [list $early $name $late $name]
    return
  }
  lassign [dict get $found $key] earliest first latest last
  if {$early < $earliest} {
    set earliest $early
    set first $name
  }
  if {$late > $latest} {
    set latest $late
    set last $name
  }
  dict set found $key [list $earliest $first $latest $last]
}

proc edge_arrivals {} {
  set edges {}
  set levels {}
  dict for {clock pins} $::members {
    foreach pin $pins {
      set name [get_full_name $pin]
      set level [expr {[regexp {^(u_part\d)/} $name -> partition] ? $partition : "top"}]
      sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
      set found {}
      foreach {line source_clock source rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        if {$source_clock ne $clock} {
          continue
        }
        set edge [expr {$source eq "^" ? "rise" : "fall"}]
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
          if {$early eq "---"} {
            continue
          }
          if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "unparsed arrival at $name: $text"
          }
          dict lappend found $edge [list $early $late]
        }
      }
      foreach edge {rise fall} {
        if {![dict exists $found $edge]} {
          fail "no $edge edge of $clock at $name: $text"
        }
        foreach times [dict get $found $edge] {
          widen edges [list $clock $edge] {*}$times $name
          widen levels [list $clock $edge $level] {*}$times $name
        }
      }
    }
  }
  list $edges $levels
}

proc ideal_edge {clock edge} {
  set rise [dict get $::rising $clock]
  expr {$edge eq "rise" ? $rise : $rise + $::pulse}
}

# Smallest distance between two arrival windows on the circle of one period,
# the wrap into the next period included; 0 where they overlap.
proc window_gap {first second} {
  lassign $first start_a end_a
  lassign $second start_b end_b
  set after [expr {fmod(fmod($start_b - $end_a, $::period) + $::period, $::period)}]
  set before [expr {fmod(fmod($start_a - $end_b, $::period) + $::period, $::period)}]
  set lengths [expr {($end_a - $start_a) + ($end_b - $start_b)}]
  if {abs($after + $before + $lengths - $::period) > 0.01} {
    return 0.0
  }
  expr {min($after, $before)}
}

proc window_row {key window} {
  lassign $key clock edge level
  lassign $window earliest first latest last
  set ideal [ideal_edge $clock $edge]
  list [format "%-10s %-4s %-7s %7.1f %9.1f %9.1f %9.1f %9.1f" $clock $edge [expr {$level eq "" ? "all" : $level}] \
    $ideal $earliest $latest [expr {$earliest - $ideal}] [expr {$latest - $ideal}]] \
    [expr {$earliest - $ideal}] [expr {$latest - $ideal}] "$first, $last"
}

proc offsets_table {arrivals title} {
  lassign $arrivals edges levels
  set header [format "%-10s %-4s %-7s %7s %9s %9s %9s %9s" group edge level ideal earliest latest "lat. min" "lat. max"]
  note ""
  note $title
  note $header
  puts $::report "\n$title\n$header  earliest, latest register"
  set lowest {}
  set highest {}
  dict for {key window} $edges {
    lassign [window_row $key $window] line early_latency late_latency registers
    lappend lowest $early_latency
    lappend highest $late_latency
    note $line
    puts $::report "$line  $registers"
    dict for {level_key level_window} $levels {
      if {[lrange $level_key 0 1] eq $key} {
        lassign [window_row $level_key $level_window] line - - registers
        puts $::report "$line  $registers"
      }
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$highest] - [tcl::mathfunc::min {*}$lowest]}]

  note ""
  note [format "%-16s %-16s %9s" "edge" "edge" "offset"]
  set smallest {}
  set keys [dict keys $edges]
  foreach key $keys {
    foreach other $keys {
      if {[lindex $key 0] >= [lindex $other 0]} {
        continue
      }
      lassign [dict get $edges $key] start_a - end_a
      lassign [dict get $edges $other] start_b - end_b
      set gap [window_gap [list $start_a $end_a] [list $start_b $end_b]]
      note [format "%-16s %-16s %9.1f" [join $key " "] [join $other " "] $gap]
      if {![llength $smallest] || $gap < [lindex $smallest 0]} {
        set smallest [list $gap [join $key " "] [join $other " "]]
      }
    }
  }
  list $smallest $spread
}

# Derated, as judged
set derated [edge_arrivals]
lassign [offsets_table $derated "Derated arrivals (OCV 5%, early for the earliest, late for the latest), ps"] \
  smallest spread

# Nominal, for comparison
unset_timing_derate
set nominal [edge_arrivals]
lassign [offsets_table $nominal "Nominal arrivals (no derate), ps"] nominal_smallest nominal_spread

note ""
note [format "%-3s nominal: smallest offset %.1f ps (%s to %s), spread %.1f ps" \
  $corner {*}$nominal_smallest $nominal_spread]
note [format "%-3s derated: smallest offset %.1f ps (%s to %s, limit %.0f), spread %.1f ps (limit %.0f)" \
  $corner {*}$smallest $offset_limit $spread $spread_limit]
if {[lindex $smallest 0] < $offset_limit} {
  lappend findings [format "offset %.1f ps between %s and %s" {*}$smallest]
}
if {$spread > $spread_limit} {
  lappend findings [format "spread %.1f ps" $spread]
}
note ""
if {[llength $findings]} {
  fail [join $findings {; }]
}
note "$check PASS $mode $corner"
