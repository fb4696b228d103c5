# Slack of the engine flat through named cells: the worst setup and hold
# path through each cell's output, for choosing a cell that a repair may
# take out. A figure, not a check; it fails only when it cannot read one.

source [file join [file dirname [info script]] flat_design.tcl]

foreach name $::env(FLAT_THROUGH) {
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  if {[llength $outputs] != 1} {
    fail "$name has [llength $outputs] output pins"
  }
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $outputs -group_path_count 1]
    if {[llength $ends] != 1} {
      fail "no $side path through $name"
    }
    set end [lindex $ends 0]
    note [format "THROUGH %-6s %-3s %-5s %-24s %8.2f ps  %s -> %s" $mode $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $name [expr {[$end slack] * 1e12}] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    sta::with_output_to_variable text \
      {report_checks -path_delay $side -through $outputs -format full -digits 1}
    puts $report "==== $name ([expr {$side eq "max" ? "setup" : "hold"}])"
    puts $report $text
  }
}
