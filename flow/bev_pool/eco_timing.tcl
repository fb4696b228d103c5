# Setup and hold of a routed top in one mode, at every loaded corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)

set spef_file $::env(OBJECTS_DIR)/[file rootname $::env(ECO_DATABASE)].spef
source $::env(POOL_FLOW)/eco_parasitics.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc slack_figures {side corner} {
  set pattern {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$}
  sta::with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -format end -digits 1]
  set slacks [lmap {line slack} [regexp -all -line -inline $pattern $text] {set slack}]
  if {![llength $slacks]} {
    error "eco_timing.tcl: no $side path read at $corner"
  }
  sta::with_output_to_variable text [list report_checks -path_delay $side -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 1]
  list [tcl::mathfunc::min {*}$slacks] [regexp -all -line {\(VIOLATED\)$} $text]
}

set report [open $::env(ECO_REPORT) a]
foreach corner $::env(CORNERS) {
  foreach {side check} {max setup min hold} {
    lassign [slack_figures $side $corner] worst ends
    puts $report [format "%-7s %-6s %-5s %-7s worst %7.1f ps, %d ends below 0" \
      $::env(ECO_LABEL) $::env(ECO_MODE) $check $corner $worst $ends]
  }
}
close $report
