# Synthesis of one level from the flow's settings

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# Standard cells come first, since the first library sets the units, and LVT
# leads so that it is preferred over SLVT at equal delay. The SRAM macros stay
# black boxes that only their Liberty describes.
read_liberty {*}$::env(SYNTH_STD_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]
read_lef $::env(SYNTH_LEFS)

# Registers
# The RTL check pairs registers by name, so none are joined or dropped for
# being constant or equal to another, and none store their complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The inner stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

# Cell counts by kind and threshold
set kinds {macro flop clock_gate buffer logic}
set thresholds {L SL R}
foreach kind $kinds {
  foreach vt $thresholds {
    set count($kind,$vt) 0
  }
}
set total 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
  incr total
  switch -glob $master {
    fakeram* { set kind macro }
    DFF* - SDF* { set kind flop }
    ICG* { set kind clock_gate }
    BUF* - INV* - HB* { set kind buffer }
    default { set kind logic }
  }
  set vt [expr {[regexp {_ASAP7_75t_(\w+)$} $master -> tail] ? $tail : "L"}]
  if {$kind eq "macro"} {
    set vt L
  }
  incr count($kind,$vt)
}
set report [open $out/cell_counts.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s" kind LVT SLVT RVT all]
foreach kind $kinds {
  set sum [expr {$count($kind,L) + $count($kind,SL) + $count($kind,R)}]
  puts $report [format "%-12s %8d %8d %8d %8d" $kind $count($kind,L) $count($kind,SL) $count($kind,R) $sum]
}
set cells [expr {$total - $count(macro,L)}]
set slvt 0
foreach kind $kinds {
  incr slvt $count($kind,SL)
}
puts $report [format "cells %d (%d without macros), area %.1f um2, SLVT %.1f%% of cells" \
  $total $cells $area [expr {100.0 * $slvt / $cells}]]
close $report
