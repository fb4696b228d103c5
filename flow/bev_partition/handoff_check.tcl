# Read-back check of one corner's hand-off views

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CHECK_CORNER)
set output $::env(HANDOFF_CHECK_OUTPUT)
set results $::env(HANDOFF_CHECK_RESULTS)

read_liberty $views/${level}_$corner.lib
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $views/$level.lef

# Block in a wrapper
# The wrapper ties only the clock and the output that the corners are
# compared on. The other pins stay open, which linking allows.
set wrapper [file join [file dirname $results] ${level}_wrapper.v]
set file [open $wrapper w]
puts $file "module handoff_wrapper (clk, out);"
puts $file "  input clk;"
puts $file "  output out;"
puts $file "  $level u_block (.clk(clk), .$output\(out));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper

# LEF pins against Liberty pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "HANDOFF FAIL $level $corner: the LEF holds no macro $level"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins {}
foreach port [get_lib_pins $level/*] {
  if {![$port is_bus]} {
    lappend lib_pins [get_property $port name]
  }
}
set lef_only {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend lef_only $pin
  }
}
set lib_only {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend lib_only $pin
  }
}
if {[llength $lef_pins] == 0 || [llength $lef_only] || [llength $lib_only]} {
  puts "HANDOFF FAIL $level $corner: [llength $lef_pins] LEF pins, [llength $lib_pins] Liberty pins,\
    in LEF only: [lrange $lef_only 0 9], in Liberty only: [lrange $lib_only 0 9]"
  exit 1
}

# Clock to output
# The clock is propagated, so the arrival holds the view's clock tree arcs
# as well, as the top sees them once its own tree is built. Figures are
# rounded as they are written, so that a corner compared with itself reads
# equal, never a rounding step apart.
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_output_delay 0 -clock clk [get_ports out]
set path [lindex [find_timing_paths -to [get_ports out] -path_delay max] 0]
if {$path eq ""} {
  puts "HANDOFF FAIL $level $corner: no path from clk to $output"
  exit 1
}
set arrival [format %.2f [get_property [lindex [get_property $path points] end] arrival]]

# Minimum period of clk
# A view written with several corners loaded can keep its own
# clock-to-output and still take the slow corner's minimum period, so both
# figures are compared.
sta::with_output_to_variable text {report_check_types -min_period -verbose}
if {![regexp {(-?[0-9.]+)\s+min period} $text -> period]} {
  puts "HANDOFF FAIL $level $corner: the view gives clk no minimum period"
  exit 1
}
set period [format %.2f [expr {abs($period)}]]

# Corners in order
# Each corner must be faster than every corner checked before it in this
# run, so a view that took another corner's figures is caught.
if {[file exists $results]} {
  set file [open $results]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[scan $line "%s %f %f%s" earlier earlier_arrival earlier_period rest] != 3} {
      puts "HANDOFF FAIL $level $corner: unreadable line '$line' in $results"
      exit 1
    }
    if {!($arrival < $earlier_arrival)} {
      puts [format "HANDOFF FAIL %s %s: clk to %s %.1f ps, not below %s's %.1f ps" \
        $level $corner $output $arrival $earlier $earlier_arrival]
      exit 1
    }
    if {!($period < $earlier_period)} {
      puts [format "HANDOFF FAIL %s %s: clk minimum period %.1f ps, not below %s's %.1f ps" \
        $level $corner $period $earlier $earlier_period]
      exit 1
    }
  }
}
set file [open $results a]
puts $file "$corner $arrival $period"
close $file

puts [format "HANDOFF PASS %s %s: %d pins agree in LEF and Liberty, clk to %s %.1f ps, clk minimum period %.1f ps" \
  $level $corner [llength $lef_pins] $output $arrival $period]
