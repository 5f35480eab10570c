# REGION JOINS
# Global placement keeps cells outside a region out of it, so every cell
# that was made after the regions (the scan enable tree and the lockup
# latches) joins the region where most of its neighbours stand, or the
# centre.
set block [ord::get_db_block]
set members [dict create]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    dict set members [$inst getName] $region
  }
}
set centre [$block findRegion region_centre]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $members [$inst getName]]} {
    continue
  }
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $members $name]} {
        dict incr counts [[dict get $members $name] getName]
      }
    }
  }
  set best region_centre
  set most 0
  dict for {region count} $counts {
    if {$count > $most} {
      set best $region
      set most $count
    }
  }
  [$block findRegion $best] addInst $inst
  incr joined
}
puts "Regions: $joined cells joined"
