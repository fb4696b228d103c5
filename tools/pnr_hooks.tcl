# Router commands that the flow's own scripts reach through procedures
# The flow's scripts source this file from PNR_HOOKS (tools.mk) and call only
# these procedures, so that no other file names the router's own commands.

# Cells whose timing endpoints the given ports reach forward through logic
proc pnr_endpoint_cells_from {ports} {
  get_fanout -from $ports -endpoints_only -only_cells
}

# Cells whose timing startpoints reach the given ports through logic
proc pnr_startpoint_cells_to {ports} {
  get_fanin -to $ports -startpoints_only -only_cells
}

# Area, as a ratio, that timing repair may spend for a clock period of slack
proc pnr_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
}
