# Synthesis of one level of the 1.5 GHz speed grade
#
# This is release 1.2's script, with the figures of SYNTH_FIGURES added to its
# layout estimate. The estimate applies none of the SDC's timing derates, so
# the speed grade gives it the derate that the placed timing sees.

rename set_layout_estimate release_set_layout_estimate
proc set_layout_estimate {args} {
  set index [lsearch -exact $args -figures]
  if {$index < 0} {
    error "synth_1500.tcl: the release script sets no -figures"
  }
  incr index
  lset args $index [concat [lindex $args $index] $::env(SYNTH_FIGURES)]
  puts "layout estimate: $args"
  release_set_layout_estimate {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
