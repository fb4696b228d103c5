# Strip regions released after global placement

# The regions only guide global placement. The placer would keep every new
# repair buffer out of them, and the strip is nearly all regions, so once
# the cells have their rough places the groups and regions are removed, and
# repair and legalization work on the whole strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach region [$block getRegions] {
  set members 0
  set inside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set at [$inst getBBox]
      foreach box [$region getBoundaries] {
        if {[$at xMin] >= [$box xMin] && [$at xMax] <= [$box xMax]
            && [$at yMin] >= [$box yMin] && [$at yMax] <= [$box yMax]} {
          incr inside
          break
        }
      }
    }
  }
  puts [format "Region %-13s %5d members, %5d inside" [$region getName] $members $inside]
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
