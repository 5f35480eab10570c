# ANTENNAS
# Diodes go in on the global routes with a margin under the allowed ratios,
# because detailed routing lengthens some wires. The diode is the library's
# antenna cell.
set diode ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      set diode [$master getName]
    }
  }
}
repair_antennas $diode -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
