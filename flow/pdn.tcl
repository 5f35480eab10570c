# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL2 KEEP-OUT
# Only Metal5 and TopMetal1 may lie over the macros, so an obstruction on
# TopMetal2 over each strip cuts the east to west stripes there.
set block [ord::get_db_block]
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# CORE GRID
# The ring on TopMetal1 and TopMetal2 takes its supply from the twelve core
# pads. TopMetal1 runs north to south over everything, macros included, and
# TopMetal2 east to west over the channels and the spine. The kit's rule
# TM2.bR asks 5.0 um between TopMetal2 lines beside a line wider than 5.0 um
# over a run of more than 50 um, which the ring's two 10 um lines are, so
# the rings stand PDN_RING_SPACING apart.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_STRIPE_PITCH) \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRIPE_WIDTH) -pitch $::env(PDN_STRIPE_PITCH) \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 stripes cross the strips' upright Metal4 supply pins. The short VDD!
# pins beside the pin edge are 38.8 um long, so the stripe pitch stays under
# that in either orientation.
define_pdn_grid -macro -name bank -cells $::env(BANK_MACRO) -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width $::env(PDN_MACRO_STRIPE_WIDTH) \
  -pitch $::env(PDN_MACRO_STRIPE_PITCH) -spacing [expr {$::env(PDN_MACRO_STRIPE_PITCH) / 2.0 - $::env(PDN_MACRO_STRIPE_WIDTH)}] \
  -offset 2.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
