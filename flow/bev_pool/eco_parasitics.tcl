# Routed parasitics at every loaded corner

# Extraction
# OpenROAD extracts the session's database as sign-off does
# (extract_routed.tcl). The rules hold one corner, so one extraction serves
# SS, TT and FF. Timing sees it only once it is read back, and each corner
# reads it on its own.
source $::env(POOL_FLOW)/extract_routed.tcl
routed_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
