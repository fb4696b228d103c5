# Setup repair on the placed design

# Only setup is repaired here. With ideal clocks, hold repair would put delay
# cells on paths that the clock tree changes anyway, and those cells then
# sit on setup paths once wires are priced by their routes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# Every signal port meets a buffer of its own. The flow's buffers are kept
# from repair, which took out two of them at the column port before, and a
# port that has none gets one here. The scan outputs' buffers stay free, since
# the scan reorder after the tree moves their inputs.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [lsearch -exact {clk pclk tck shift_clk0 shift_clk1 shift_clk2} [$bterm getName]] >= 0} {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1
    && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {!$buffered && [llength $iterms] > 0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer_net
    incr added
    set iterms [$net getITerms]
  }
  if {![string match scan_out* [$bterm getName]]} {
    foreach iterm $iterms {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "Port buffers: $added added"

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(POOL_PLACE_SETUP_MARGIN) -repair_tns 100
detailed_placement
check_placement

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
