# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Mesh under the bumps
# M8 and M9 carry nothing but the supply, so their straps are as wide as the
# kit allows (2 um) at the 1 um spacing that wide metal needs: a VDD and a
# VSS strap every 6 um, a third of each layer a net. A 16 um pad then covers
# two or three straps of its own net.
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# M7 straps
# The IR check feeds each partition's current into its M6 supply pins at the
# partition's centre line. Over the partitions M7 therefore comes in groups
# of two pairs, VDD and VSS 0.7 um apart, at a pitch near 5 um that puts a
# VDD strap on every partition's centre line with VSS 0.7 um to either side.
# Over the strip and the channels one pair in two is left, since the strip's
# signals need M7 too.
set centres {}
set origins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bev_partition"} {
    set bounds [$inst getBBox]
    lappend centres [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $dbu}]
    lappend origins [expr {[$bounds xMin] / double($dbu)}]
  }
}
set centres [lsort -real -unique $centres]
set origins [lsort -real -unique $origins]
set column_step [expr {[lindex $centres 1] - [lindex $centres 0]}]
set partition_centre [expr {[lindex $centres 0] - [lindex $origins 0]}]
set m7_width 0.544
set m7_pitch [expr {$column_step / round($column_step / 5.0)}]
set m7_spacing [expr {0.7 - $m7_width}]
set m7_offset [expr {fmod([lindex $centres 0] - $core_left, 2 * $m7_pitch)}]

# Standard cell grid
# Rails on M1 and M2 follow the rows of the strip and the channels, and M5
# and M6 straps tie them up to M7. Over the partitions these straps stop,
# since the partitions use M5 and M6 themselves.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 10 um reach the top's M6 straps, 11% of M7.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {2 * $m7_pitch}] \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}] -starts_with POWER

# Vias
# Cut pitches keep the via arrays above M6 within the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's supply pins are its M6 straps. Over a partition the M7
# groups take 43% of M7, and the signals that cross the lower row need about
# 15% (bev_pool-final-5).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bev_partition \
  -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {fmod($partition_centre, $m7_pitch)}] -starts_with POWER
add_pdn_stripe -grid partitions -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr {fmod($partition_centre - 1.4, $m7_pitch)}] -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
