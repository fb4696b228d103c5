# Static IR estimate of the top's grid, from the floorplan

# We judge grid changes here before a full run. The floorplan holds the
# partitions, the grid and no placed top cells, and the top's own cells draw
# about 2% of the power, so each partition draws its sign-off run's power and
# nothing else does. Feed points are those of the sign-off configuration.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layer resistances
# Sheet resistance is the platform's wire resistance per micron at minimum
# width. M8 and M9 have no value there and take M7's. Cuts take the
# platform's per-cut values (kilo-ohms there).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> name kilo_ohms]} {
    set layer [$tech findLayer $name]
    set sheet($name) [expr {$kilo_ohms * 1000.0 * [$layer getWidth] / $dbu}]
  }
  if {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> name kilo_ohms]} {
    set sheet($name) [expr {$kilo_ohms * 1000.0}]
  }
}
close $rc_file
set sheet(M8) $sheet(M7)
set sheet(M9) $sheet(M7)
set sheet(V9) $sheet(V8)
foreach name [lsort [array names sheet]] {
  [$tech findLayer $name] setResistance $sheet($name)
}

# Supplies and loads
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bev_partition"} {
    psm::set_inst_power $inst [sta::cmd_scene] $partition_watts
  }
}

# Feed points
# The configuration's points, one line a point: layer, x and y in microns.
# Each feeds a square as wide as the M9 strap under it.
set point_size [expr {[[$tech findLayer M9] getWidth] / double($dbu)}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      set point_size [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    }
  }
}
foreach net {VDD VSS} {
  set vsrc [open $::env(IR_OUT)/$net.vsrc w]
  set sources [open $::env(IR_SOURCES)]
  set volts [expr {$net eq "VDD" ? $::env(IR_VOLTS) : 0}]
  set inside 0
  foreach line [split [read $sources] \n] {
    if {[regexp "^sources.$net" $line]} {
      set inside 1
    } elseif {[regexp {^sources\.} $line]} {
      set inside 0
    }
    if {$inside && [regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
      puts $vsrc "$x, $y, $point_size, $volts"
    }
  }
  close $sources
  close $vsrc
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
