# Scan chain file of one level, traced in its final database

read_db $::env(CHAIN_DATABASE)

set block [ord::get_db_block]
set level [$block getName]
set chain_count $::env(CHAIN_COUNT)

# Chains of the hardened block below, from its own chain file
set block_chains [dict create]
if {[info exists ::env(CHAIN_BLOCK_FILE)] && $::env(CHAIN_BLOCK_FILE) ne ""} {
  set file [open $::env(CHAIN_BLOCK_FILE)]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      lassign $line - chain - - length polarity
      dict set block_chains $chain [list $length $polarity]
    }
  }
  close $file
  if {[dict size $block_chains] == 0} {
    error "scan_chain_file.tcl: no chains in $::env(CHAIN_BLOCK_FILE)"
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc driver_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  if {[llength $found] != 1} {
    error "scan_chain_file.tcl: net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan_chain_file.tcl: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Shift clock of a clock pin
# The trace runs back through the tree's buffers and inverters and the
# clock gates to a port. A clock mux (AO22, from bev_clock_mux) passes its
# B1 input in shift, which holds only while B2 is test_mode itself.
proc clock_source {net} {
  global clock_memo
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set result [list $driver 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    switch -glob -- $master {
      BUF* - HB* {
        set result [clock_source [input_net $inst A]]
      }
      INV* - CKINV* {
        lassign [clock_source [input_net $inst A]] port inversions
        set result [list $port [expr {$inversions + 1}]]
      }
      ICG* {
        set result [clock_source [input_net $inst CLK]]
      }
      AO22* {
        lassign [clock_source [input_net $inst B2]] select inversions
        if {$select ne "test_mode" || $inversions % 2} {
          error "scan_chain_file.tcl: clock mux [$inst getName] selects on $select, not test_mode"
        }
        set result [clock_source [input_net $inst B1]]
      }
      default {
        error "scan_chain_file.tcl: clock path goes through [$inst getName] ($master/$pin)"
      }
    }
  }
  set clock_memo($key) $result
  return $result
}

proc shift_clock {net} {
  lassign [clock_source $net] port inversions
  if {$inversions % 2} {
    error "scan_chain_file.tcl: $port reaches [$net getName] inverted"
  }
  return $port
}

proc group_of {clock} {
  if {[regexp {^shift_clk([0-9]+)$} $clock -> group]} {
    return $group
  }
  return -
}

# Chains
# Each chain is traced back from its scan_out port to its scan_in port, one
# driver at a time, and then written from scan_in on. The polarity of a flop
# is that of the value it holds against the bit that entered at scan_in.
# SDFH has only QN, so every flop inverts what it passes on.
set chains {}
set on_chains [dict create]
for {set j 0} {$j < $chain_count} {incr j} {
  set scan_out [$block findBTerm "scan_out\[$j\]"]
  if {$scan_out eq "NULL"} {
    error "scan_chain_file.tcl: no port scan_out\[$j\]"
  }
  set net [$scan_out getNet]
  set path {}
  set steps 0
  while {1} {
    if {[incr steps] > 1000000} {
      error "scan_chain_file.tcl: chain $j does not end"
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$j\]"} {
        error "scan_chain_file.tcl: chain $j starts at $driver"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> block_chain]} {
        error "scan_chain_file.tcl: chain $j leaves [$inst getName] at $pin"
      }
      if {![dict exists $block_chains $block_chain]} {
        error "scan_chain_file.tcl: chain $j runs through $master chain $block_chain, which its chain file lacks"
      }
      lappend path [list block $inst $block_chain]
      set net [input_net $inst "scan_in\[$block_chain\]"]
    } elseif {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $on_chains [$inst getName]]} {
        error "scan_chain_file.tcl: [$inst getName] is on chains [dict get $on_chains [$inst getName]] and $j"
      }
      dict set on_chains [$inst getName] $j
      lappend path [list flop $inst]
      set net [input_net $inst SI]
    } elseif {([string match BUF* $master] || [string match HB* $master]) && $pin eq "Y"} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master] && $pin eq "Y"} {
      lappend path [list invert $inst]
      set net [input_net $inst A]
    } else {
      error "scan_chain_file.tcl: chain $j goes through [$inst getName] ($master/$pin)"
    }
  }

  set records {}
  set position 0
  set inverted 0
  set clocks {}
  foreach step [lreverse $path] {
    lassign $step kind inst block_chain
    set polarity [expr {$inverted ? "inverted" : "true"}]
    switch $kind {
      invert {
        set inverted [expr {!$inverted}]
        continue
      }
      flop {
        set clock [shift_clock [input_net $inst CLK]]
        lappend records [format "flop %d %d %s %s %s %s" $j $position [plain [$inst getName]] $polarity \
          $clock [group_of $clock]]
        incr position
        set inverted [expr {!$inverted}]
      }
      block {
        lassign [dict get $block_chains $block_chain] length block_polarity
        set clock [shift_clock [input_net $inst clk]]
        lappend records [format "block %d %d %s %d %d %s %s %s" $j $position [plain [$inst getName]] \
          $block_chain $length $polarity $clock [group_of $clock]]
        incr position $length
        if {$block_polarity eq "inverted"} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
  }
  lappend chains [list [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %s" $j $j $j $position \
    [expr {$inverted ? "inverted" : "true"}] [join $clocks ,]] $records]
  puts [format "Scan chain %d: %d flops, %s, %s" $j $position [expr {$inverted ? "inverted" : "true"}] \
    [join $clocks ,]]
}

# Scan flops off the chains
set scan_flops 0
set off_chains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chains [$inst getName]]} {
      lappend off_chains [plain [$inst getName]]
    }
  }
}
if {[llength $off_chains]} {
  error "scan_chain_file.tcl: [llength $off_chains] scan flops are on no chain, such as [lindex $off_chains 0]"
}

# File
set out [open $::env(CHAIN_FILE).new w]
puts $out "# Scan chains of $level, generated by make from the final database $::env(CHAIN_DATABASE)"
puts $out "# by flow/bev_partition/scan_chain_file.tcl. All $scan_flops scan flops of this level are on the chains."
if {[dict size $block_chains]} {
  puts $out "# Block records refer to [file tail $::env(CHAIN_BLOCK_FILE)]."
}
puts $out "#"
puts $out "# chain  CHAIN SCAN_IN SCAN_OUT LENGTH OUT_POLARITY CLOCKS"
puts $out "# flop   CHAIN POSITION INSTANCE POLARITY CLOCK GROUP"
puts $out "# block  CHAIN POSITION INSTANCE BLOCK_CHAIN LENGTH POLARITY CLOCK GROUP"
puts $out "#"
puts $out "# Records run from scan_in to scan_out, and POSITION counts the flops before"
puts $out "# this one (0 next to scan_in). POLARITY is 'true' where the flop holds the"
puts $out "# bit that entered at scan_in and 'inverted' where it holds its complement."
puts $out "# Every scan flop (SDFH) drives the chain from its QN, so it passes on the"
puts $out "# complement of what it holds. A block record stands for LENGTH flops of"
puts $out "# chain BLOCK_CHAIN of that instance, and its POLARITY is that of the data"
puts $out "# at the instance's scan_in pin. A flop inside keeps the polarity of the"
puts $out "# block's own file where that is 'true', and takes the opposite otherwise."
puts $out "# OUT_POLARITY is that of scan_out after LENGTH shift clocks, and CLOCKS"
puts $out "# lists the shift clocks along the chain. CLOCK is the port of this level"
puts $out "# whose shift pulse clocks the flop or block, and GROUP its stagger group,"
puts $out "# or '-' where the instance above sets it. Names are those of the final"
puts $out "# netlist without Verilog's escape (a backslash before, a space after)."
foreach chain $chains {
  lassign $chain head records
  puts $out $head
  puts $out [join $records \n]
}
close $out
file rename -force $::env(CHAIN_FILE).new $::env(CHAIN_FILE)
puts "Scan chain file: $chain_count chains, $scan_flops scan flops, $::env(CHAIN_FILE)"
