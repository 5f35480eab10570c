# REGION RELEASE
# The regions shape the first global placement alone. Repair buffers, spare
# groups and tree cells, made later, join no region, so the regions go
# here, and a second global placement goes on from where the regions left
# the cells, with room for the routes.
# The regions' boxes and cells are kept beside the database for the
# pictures and the run record.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(RESULTS_DIR)/3_3_regions.txt w]
set released 0
foreach region [$block getRegions] {
  set name [$region getName]
  foreach box [$region getBoundaries] {
    puts $record [format "box %s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach inst [$region getRegionInsts] {
    puts $record "cell $name [$inst getName]"
    $region removeInst $inst
    incr released
  }
  odb::dbRegion_destroy $region
}
close $record
puts "Regions: released, $released cells placed by them"
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)

source [file join [file dirname [info script]] pin_registers.tcl]
