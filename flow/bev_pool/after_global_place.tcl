# After the first global placement

source $::env(POOL_FLOW)/strip_release.tcl
source $::env(POOL_FLOW)/scan_chains.tcl
