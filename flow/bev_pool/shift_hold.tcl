# Hold in shift, after the tree

# The chain inputs and the scan hops between clk's and pclk's registers are
# timed only in shift, where every group runs on its shift clock: the chain
# inputs enter the partitions some 400 ps before their registers' clock, and
# pclk's registers stand later than clk's nearest ones. This step reads the
# shift SDC alone and repairs hold, and the stage's database is written again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(POOL_SHIFT_SDC_FILE)

# Sign-off times hold at the scan flops' D pins in shift too, and the shift
# hold ECO on the routed top repairs them there with func setup in view.
# This repair leaves them out, because on the placement estimate and in
# shift alone its margin would also pad the D pins of some 500 datapath
# registers in the column distribution and record merge, which have little
# func setup to spare.
set scan_data_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_data_pins [$inst getName]/D
  }
}
set_false_path -hold -to [get_pins $scan_data_pins]

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
