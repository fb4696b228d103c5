# Scan flops in place of plain ones

# Each DFFHQN becomes the SDFH of the same drive and threshold, under the same
# name, so that placement and timing see the scan flops. Both store the data
# inverted at QN. The scan enable goes to SE, and SI takes the flop's own QN
# until the chains are stitched. The TAP and the reset synchronizers stay off
# the chains, so their flops are left plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_flops.tcl: no scan_en net"
}
set off_chain {u_tap.* u_reset_ctrl.u_rst_sync.* u_apb_bridge.u_preset_sync.*}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set plain 0
  foreach pattern $off_chain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$flop findITerm SI] connect $output
  }
  incr swapped
}
puts "Scan flops: $swapped swapped, $kept left plain off the chains"
