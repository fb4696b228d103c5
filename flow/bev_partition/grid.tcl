# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 cross the whole
# partition, over the macros too, and the top joins the M6 straps, which are
# the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# Their supply pins are M4 stripes across the whole macro, joined to the M5
# straps that pass over it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeram7_128x64} -halo {1 1 1 1}
add_pdn_connect -grid macros -layers {M4 M5}
