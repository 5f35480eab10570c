set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
# The core side of the scan_en pad, found from the chip port.
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set core_side [[$iterm getInst] findITerm p2c]
  if {$core_side ne "NULL"} {
    set scan_en_net [$core_side getNet]
  }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
  utl::error FLW 910 "No core net on the scan_en pad."
}

# SWAP
# Each flop is rebuilt as its scan twin under the same name, on the same nets
# and in the same placement region. The scan input stays open until the
# chains are stitched by location.
set regions [dict create]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    dict set regions [$inst getName] $region
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master_name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $master_name sg13g2_sdf]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  $scan_flop setDoNotTouch $dont_touch
  if {[dict exists $regions $name]} {
    [dict get $regions $name] addInst $scan_flop
  }
  incr swapped
}

puts "Scan swap: $swapped flops"
