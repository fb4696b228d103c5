# Trial on ECO 1's routed top: surplus hold buffers taken out of port paths
#
# Flat timing of the top after ECO 1 misses setup at SS on m_rec_tready and
# scan_in[10]. Both paths carry hold buffers from release 1.0's repair whose
# hold margin in flat timing at FF, in func and shift, is larger than their
# own delay there. This session takes the named buffers out, joins each
# buffer's output net onto its input net, and routes the changed nets as the
# ECO does, so that flat timing and the top's timing can be read on the
# result. It is a trial: release 1.1's database is ECO 1's, without it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(POOL_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/5_route.sdc

remove_fillers
source $::env(POOL_FLOW)/eco_edits.tcl
set moved [dict create]
set rules_changed [dict create]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set report [open $::env(TRIAL_REPORT) w]
foreach name $::env(TRIAL_REMOVE) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "flat_trial: no instance $name"
  }
  set master [$inst getMaster]
  if {![$master isCoreAutoPlaceable] || [$master isSequential]} {
    error "flat_trial: $name ([$master getName]) is not a buffer"
  }
  set input {}
  set output {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend output $net
    } else {
      lappend input $net
    }
  }
  if {[llength $input] != 1 || [llength $output] != 1} {
    error "flat_trial: $name has [llength $input] input and [llength $output] output nets"
  }
  set input [lindex $input 0]
  set output [lindex $output 0]
  if {[llength [$output getBTerms]]} {
    error "flat_trial: $name drives a port"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  puts $report "removed $name [$master getName]: [llength $loads] loads onto [$input getName]"
}
close $report

source $::env(POOL_FLOW)/eco_route.tcl
