# Setup repair on the placed design

# Only setup is repaired here. With ideal clocks, hold repair would put delay
# cells on paths that the clock tree changes anyway, and those cells then
# sit on setup paths once wires are priced by their routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(POOL_PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
