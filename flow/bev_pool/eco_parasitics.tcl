# Routed parasitics at every loaded corner

# Extraction
# OpenROAD extracts the session's database as sign-off does
# (extract_routed.tcl). The rules hold one corner, so one extraction serves
# SS, TT and FF. Timing sees it only once it is read back, and each corner
# reads it on its own.
# ECO_SPEF names the extraction of this same database by an earlier session
# of the ECO's recipe, which is then read instead of extracting again.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef_file $::env(ECO_SPEF)
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "eco_parasitics.tcl: ECO_SPEF names no extraction ($spef_file)"
  }
} else {
  source $::env(POOL_FLOW)/extract_routed.tcl
  routed_spef $spef_file
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
