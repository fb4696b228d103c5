# ECO 2's new registers under the database's form of their names

# The database keeps synthesis names with escaped brackets
# (u_tap.u_status_sync.q\[8\]$_DFF_P_), while eco1.tcl creates a new register
# under its bare name (u_tap.status_last[0]$_DFF_P_). A SPEF reader takes the
# bare brackets as a bus bit, so sign-off's extraction found the pins of those
# registers unconnected. Renaming changes no cell, place or wire.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])[][]} $name]} {
    $inst rename [regsub -all {\\?([][])} $name {\\\1}]
    incr renamed
  }
}
puts "eco: $renamed instance names escaped"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
