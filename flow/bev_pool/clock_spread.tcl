# Shift clock arrival over every register of the three groups

# Every edge of one group must stay 1.2 ns from every edge of another, and
# the tester's pulses leave 1.417 ns, so the arrival of both edges of the
# three shift clocks may spread over at most 200 ps. The partitions'
# registers count by their view's clock tree arcs, which
# report_clock_latency takes in with -include_internal_latency. The figures
# carry the SDC's derates, early for the least and late for the most.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SPREAD_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(POOL_SHIFT_SDC_FILE)

# Parasitics
# From the global route on, the clock wires are priced by a global route of
# their own, since the database keeps no routes until detailed routing.
if {[string match 5_* $::env(SPREAD_DATABASE)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [open $::env(SPREAD_REPORT) w]
foreach corner $::env(CORNERS) {
  set least {}
  set most {}
  foreach clock {shift_clk0 shift_clk1 shift_clk2} {
    sta::with_output_to_variable text \
      [list report_clock_latency -include_internal_latency -clock $clock -digits 1 -scene $corner]
    set edges [regexp -all -inline {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text]
    if {[llength $edges] != 6} {
      error "clock_spread.tcl: no rise and fall latency for $clock at $corner"
    }
    foreach {line early late} $edges {
      lappend least $early
      lappend most $late
      puts $report [format "%-8s %-11s %7.1f %7.1f ps" $corner $clock $early $late]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$most] - [tcl::mathfunc::min {*}$least]}]
  puts $report [format "%-8s spread %.1f ps (limit 200)" $corner $spread]
}
close $report
