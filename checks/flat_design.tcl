# The engine flat: top and six partition netlists, their parasitics and one mode's constraints

set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set sdc $::env(FLAT_SDC)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set partitions {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5}

# Summary lines go to the log and the summary file, whole paths to the report.
set summary [open $::env(FLAT_SUMMARY) w]
set report [open $::env(FLAT_REPORT) w]
proc note {text} {
  puts $::summary $text
  puts $text
}
proc fail {text} {
  note "$::check FAIL $::mode $::corner: $text"
  exit 1
}

set missing {}
foreach file [concat $libraries [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input [join $missing {, }]"
}
note "$check, mode $mode, corner $corner"
note "top netlist $top_netlist"
note "top parasitics $top_spef"
note "partition netlist $partition_netlist"
note "partition parasitics $partition_spef"
note "constraints $sdc"

# Netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $partition_netlist
if {![link_design -no_black_boxes bev_pool]} {
  fail "the top does not link, a cell is in no library"
}

# Each partition must be the routed netlist, not a library cell of the same name.
set findings {}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    fail "$partition is not linked to the partition's netlist"
  }
  set leaves [llength [get_cells -quiet $partition/*]]
  note [format "%s: %d cells" $partition $leaves]
  if {$leaves == 0} {
    lappend findings "$partition has no cells"
  }
}

# Parasitics
if {[catch {read_spef $top_spef} message]} {
  fail "top parasitics not read: $message (see the log)"
}
foreach partition $partitions {
  if {[catch {read_spef -path $partition $partition_spef} message]} {
    fail "parasitics of $partition not read: $message (see the log)"
  }
}

# A driver with no load (an adder's unused carry, say) has no net in the
# SPEF and times nothing, so only loaded drivers count against the limit.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set dangling 0
set examples {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "unparsed annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $pin]
  set pins [lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
  if {[llength [lsearch -all -inline -not -exact $pins $name]]} {
    incr loaded
    if {[llength $examples] < 5} {
      lappend examples $name
    }
  } else {
    incr dangling
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  fail "no count of partly annotated drivers"
}
note [format "unannotated drivers: %d with loads, %d partly annotated (limit %d together), %d without loads" \
  $loaded $partial $unannotated_limit $dangling]
if {$loaded + $partial > $unannotated_limit} {
  lappend findings "[expr {$loaded + $partial}] drivers with loads lack parasitics, such as [join $examples {, }]"
}

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

