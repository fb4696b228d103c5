# Top netlist and estimated parasitics from a globally routed database

# Until the top is routed and extracted, flat timing runs on the netlist of
# its global-route database, with parasitics estimated from its global
# routes. The estimate is written once for each corner, from the corner's
# own libraries, since the partitions' views differ between them.
set platform $::env(FLAT_PLATFORM)
set out $::env(FLAT_ESTIMATE_DIR)

foreach corner {SS TT FF} {
  if {![info exists ::env(FLAT_LIBS_$corner)]} {
    error "estimated_top.tcl: FLAT_LIBS_$corner is not set"
  }
}
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach library $::env(FLAT_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $::env(FLAT_PARTITION_VIEW_$corner)
}
read_db $::env(FLAT_TOP_DATABASE)
source $platform/setRC.tcl

# Parasitics from the global routes that the database keeps
estimate_parasitics -global_routing -spef_file $out/bev_pool.spef

# Netlist without the taps and other cells that no timing library holds
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend physical $name
    }
  }
}
puts "estimated_top.tcl: left out of the netlist: $physical"
write_verilog -remove_cells $physical $out/bev_pool.v
puts "estimated_top.tcl: wrote $out/bev_pool.v and one SPEF a corner"
