# Extraction of the session's routed top, as sign-off extracts it

# routed_spef writes the session's database as DEF, has OpenROAD extract it
# (extract.tcl) and leaves the SPEF in spef_file. The command line comes from
# POOL_EXTRACT_RUN, and the LEFs are the flow's own.
proc routed_spef {spef_file} {
  set def_file [file rootname $spef_file].def
  write_def $def_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log_file [file rootname $spef_file].extract.log
  file delete $spef_file
  if {[catch {exec {*}$::env(POOL_EXTRACT_RUN) $::env(POOL_FLOW)/extract.tcl > $log_file 2>@1} message]} {
    error "extract_routed.tcl: the extraction of $def_file failed ($message); see $log_file"
  }
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "extract_routed.tcl: the extraction wrote no $spef_file; see $log_file"
  }
  file delete $def_file
}
