# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
source [file join [file dirname [info script]] bumps.tcl]

# Mesh under the bumps
# M9 and M8 straps, 1.6 um wide, come in VDD and VSS pairs every 10 um, with
# VDD 2.5 um before each bump column (or row) and VSS 2.5 um after it. A pad
# of 16 um then covers a strap of its own net 2.5 um to one side and another
# 7.5 um to the other. The offset counts to the first (VDD) strap's centre.
set mesh_width 1.6
set mesh_pitch 10.0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set m9_offset [expr {fmod($bump_x0 - 2.5 - $core_left, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 2.5 - $core_bottom, $mesh_pitch)}]

# Standard cell grid
# Rails on M1 and M2 follow the rows of the strip and the channels, and M5
# and M6 straps tie them up to M7. Over the partitions these straps stop,
# since the partitions use M5 and M6 themselves.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over everything in pairs every 10 um and reach both the top's
# M6 straps and the partitions' M6 supply pins. They take about 13% of M7,
# which leaves the rest to the signals that cross the lower row.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {5.0 - 0.544}] -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# Vias
# Cut pitches keep the via arrays above M6 within the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each partition's supply pins are its M6 straps, which the M7 straps cross
# every 5 um.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bev_partition \
  -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
