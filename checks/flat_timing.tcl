# Setup and hold of the engine flat, with the paths across partition boundaries

source [file join [file dirname [info script]] flat_design.tcl]

# Whole design
proc figure {command pattern} {
  sta::with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    fail "unparsed '$command': $text"
  }
  return $value
}
set number {(-?[0-9.]+)}
set setup_worst [figure {report_worst_slack -max -digits 3} "worst slack max $number"]
set setup_total [figure {report_tns -max -digits 3} "tns max $number"]
set hold_worst [figure {report_worst_slack -min -digits 3} "worst slack min $number"]
set hold_total [figure {report_tns -min -digits 3} "tns min $number"]

# Worst path of a set, printed whole to the report
proc worst_path {title side args} {
  sta::with_output_to_variable text \
    [list report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 {*}$args]
  puts $::report "==== $title ([expr {$side eq "max" ? "setup" : "hold"}])"
  puts $::report $text
  set worst {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start]
        || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      fail "unparsed path in $title"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  return $worst
}

# Boundary pins
# A partition's clk pin carries no data, so it is left out.
set inputs {}
set outputs {}
foreach partition $partitions {
  foreach pin [get_pins -quiet $partition/* -filter "direction == input"] {
    if {[get_full_name $pin] ne "$partition/clk"} {
      lappend inputs $pin
    }
  }
  lappend outputs {*}[get_pins -quiet $partition/* -filter "direction == output"]
}

set rows {}
foreach side {max min} {
  set sets [list "worst path" {} \
    "into a partition" [list -through $inputs] \
    "out of a partition" [list -through $outputs]]
  foreach partition $partitions {
    set registers [get_cells -quiet $partition/* -filter "is_sequential"]
    lappend sets "inside $partition" [list -from $registers -to $registers]
  }
  foreach {title options} $sets {
    set worst [worst_path $title $side {*}$options]
    if {![llength $worst]} {
      lappend findings "no path $title ($side)"
      continue
    }
    lappend rows [list $side $title {*}$worst]
  }
}

# Figures
note ""
note [format "%-6s %-3s setup  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $setup_worst $setup_total]
note [format "%-6s %-3s hold   WNS %8.1f ps  TNS %10.1f ps" $mode $corner $hold_worst $hold_total]
note ""
note [format "%-5s %-18s %9s  %s" check paths "slack ps" "startpoint -> endpoint"]
# The partitions are one netlist, so only the worst of the six is shown here.
set check_name {max setup min hold}
set inside {}
foreach row $rows {
  lassign $row side title slack start end
  if {![string match "inside *" $title]} {
    note [format "%-5s %-18s %9.1f  %s -> %s" [dict get $check_name $side] $title $slack $start $end]
  } elseif {![dict exists $inside $side] || $slack < [lindex [dict get $inside $side] 0]} {
    dict set inside $side [list $slack $start $end]
  }
}
dict for {side worst} $inside {
  note [format "%-5s %-18s %9.1f  %s -> %s" [dict get $check_name $side] "inside a partition" {*}$worst]
}

if {$setup_worst < 0} {
  lappend findings "setup WNS $setup_worst ps"
}
if {$hold_worst < 0} {
  lappend findings "hold WNS $hold_worst ps"
}
note ""
if {[llength $findings]} {
  fail [join $findings {; }]
}
note "$check PASS $mode $corner"
