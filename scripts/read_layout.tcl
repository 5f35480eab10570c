# LIBRARIES
# CHECK_CORNER is slow, typ or fast. The cells, the pads and the bank macro
# are read at that corner alone.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
set corner_libs(slow) {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
set corner_libs(typ)  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
set corner_libs(fast) {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
foreach lib $corner_libs($::env(CHECK_CORNER)) {
  read_liberty $platform/lib/$lib.lib
}

# DESIGN
read_def $::env(CHECK_DEF)
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted parasitics where the routed design has them, else estimates from
# placement, which the reports mark.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
