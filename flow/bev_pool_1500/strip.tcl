# Strip regions by unit for global placement

# Each unit's registers, and the logic that synthesis left between them, are
# held in a region of the strip during global placement. The strip has two
# lanes. The lower one holds the merge chain, stage k with the FIFOs of
# partitions k and k + 3 across column k, each stage's region touching the
# next, since the arbitration of one stage looks at its western neighbour in
# the same cycle. The upper lane holds distribution stage k under column k's
# column pins. The APB bridge, registers, BIST controller, TAP, reset control
# and clock muxes take both lanes under column 1's middle pins, which are its
# configuration and BIST pins, beside the APB and JTAG pins. The skid buffer
# on the west port falls into distribution stage 0, and the east port's
# register slice has a region of its own at the east end. The
# placer closes a region that holds cells to every other cell, so the regions
# leave free rows along the south edge, along the lower row and 15 um at
# either end for the port, repair and clock buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "strip.tcl: no partition $name"
  }
  return $inst
}

# The span of a partition's pins that match a pattern, in database units.
proc pin_span {inst pattern} {
  set left {}
  set right {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq "" || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  if {$left eq ""} {
    error "strip.tcl: no pin of [$inst getName] matches $pattern"
  }
  return [list $left $right]
}

# Lanes
# From 6 rows above the core's bottom to 20 rows (5.4 um) below the lower
# row's halo, with the merge lane taking the lower two thirds.
set row [expr {int(0.27 * $dbu)}]
set lane_bottom [expr {[$core yMin] + 6 * $row}]
set lane_top [expr {[[[partition u_part0] getBBox] yMin] - $dbu - 20 * $row}]
set lane_split [expr {$lane_bottom + (($lane_top - $lane_bottom) * 2 / 3) / $row * $row}]
set lane_left [expr {[$core xMin] + 15 * $dbu}]
set lane_right [expr {[$core xMax] - 15 * $dbu}]

# Boundaries, west to east
# Merge stages meet in the middle of the channels between the columns. A
# distribution region reaches 4 um past its column pins.
set reach [expr {4 * $dbu}]
for {set column 0} {$column < 3} {incr column} {
  set inst [partition u_part$column]
  lassign [pin_span $inst col_*] column_left($column) column_right($column)
  lassign [pin_span $inst rec_*] record_left($column) record_right($column)
  set partition_box($column) [$inst getBBox]
}
set seam01 [expr {([$partition_box(0) xMax] + [$partition_box(1) xMin]) / 2}]
set seam12 [expr {([$partition_box(1) xMax] + [$partition_box(2) xMin]) / 2}]
set control_left [expr {$column_right(1) + $reach}]
set control_right [expr {$record_left(1) - $reach}]

set boxes [dict create]
dict set boxes merge0 [list [list $lane_left $lane_bottom $seam01 $lane_split]]
dict set boxes merge1 [list [list $seam01 $lane_bottom $control_left $lane_split] \
  [list $control_right $lane_bottom $seam12 $lane_split]]
# The east port's slice stands at the east end of the merge lane, beside the
# record pins, since m_rec_tready and m_rec_tdata each keep only the period
# less 400 ps.
set port_left [expr {$lane_right - 40 * $dbu}]
dict set boxes merge2 [list [list $seam12 $lane_bottom $port_left $lane_split]]
dict set boxes port [list [list $port_left $lane_bottom $lane_right $lane_split]]
dict set boxes distribution0 [list [list $lane_left $lane_split [expr {$column_right(0) + $reach}] $lane_top]]
dict set boxes distribution1 [list [list [expr {$column_left(1) - $reach}] $lane_split $control_left $lane_top]]
dict set boxes distribution2 [list [list [expr {$column_left(2) - $reach}] $lane_split \
  [expr {$column_right(2) + $reach}] $lane_top]]
dict set boxes control [list [list $control_left $lane_bottom $control_right $lane_top]]

# Unit patterns
# port_enable gates both stream handshakes. It stands at the west end, since
# s_col_tready has the smaller port budget, and m_rec_tvalid takes it from a
# register with most of the period left. At 666.7 ps that register left the
# record port too little, and the port takes its own copy, record_enable. The
# registers that take each
# partition's configuration answer stand under its column, half way to the
# register file.
set members {
  distribution1 {u_col_dist.gen_stage?1?.* u_regs.gen_answer?1?.* u_regs.gen_answer?4?.*}
  distribution2 {u_col_dist.gen_stage?2?.* u_regs.gen_answer?2?.* u_regs.gen_answer?5?.*}
  distribution0 {u_col_dist.* u_reset_ctrl.port_enable* u_regs.gen_answer?0?.* u_regs.gen_answer?3?.*}
  merge0 {u_rec_merge.gen_stage?0?.* u_rec_merge.gen_fifo?0?.* u_rec_merge.gen_fifo?3?.*}
  merge1 {u_rec_merge.gen_stage?1?.* u_rec_merge.gen_fifo?1?.* u_rec_merge.gen_fifo?4?.*}
  port {u_rec_merge.port_* u_rec_merge.u_port_skid_gate.* u_rec_merge.m_rec_tvalid* u_reset_ctrl.record_enable*}
  merge2 {u_rec_merge.*}
  control {u_apb_bridge.* u_regs.* u_mbist_ctrl.* u_tap.* u_reset_ctrl.* u_group?_mux.* u_pclk_mux.*}
}

set groups [dict create]
dict for {name rectangles} $boxes {
  set region [odb::dbRegion_create $block $name]
  foreach rectangle $rectangles {
    odb::dbBox_create $region {*}$rectangle
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}

# Registers by instance name
# The first pattern that a register's name matches decides its region.
set unit_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit patterns} $members {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set unit_of $inst $unit
        break
      }
    }
    if {[dict exists $unit_of $inst]} {
      break
    }
  }
}

# Logic by connection
# Synthesis leaves the logic between registers without unit names, so a cell
# joins a region when all its neighbours on nets of up to 32 pins that have a
# region are in that one, over eight rounds outwards from the registers. A
# cell between two units stays free and is placed between them, since a
# region would pull it to one end of a path that spans both.
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]
      && ![dict exists $unit_of $inst]} {
    lappend free $inst
  }
}
for {set round 0} {$round < 8} {incr round} {
  set joined [dict create]
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 1} {
      dict set joined $inst [lindex [dict keys $votes] 0]
    } else {
      lappend left $inst
    }
  }
  set unit_of [dict merge $unit_of $joined]
  set free $left
}

set counts [dict create]
set areas [dict create]
dict for {inst unit} $unit_of {
  [dict get $groups $unit] addInst $inst
  set master [$inst getMaster]
  dict incr counts $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0)
    + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
dict for {name rectangles} $boxes {
  set box_area 0.0
  foreach rectangle $rectangles {
    lassign $rectangle left bottom right top
    set box_area [expr {$box_area + ($right - $left) * double($top - $bottom) / $dbu / $dbu}]
  }
  puts [format "Region %-13s %5d instances, %7.1f of %7.1f um2" $name [dict get $counts $name] \
    [dict get $areas $name] $box_area]
}
puts "Regions: [llength $free] cells left free"
