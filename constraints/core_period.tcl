# CORE PERIOD
# The clk_core period of the speed grade is set once, in design.json, which
# the sign-off and its benches read too. The file is read from the checkout's
# root, where the flow and the sign-off source every constraint file.
set core_design_file design.json
if {[catch {open $core_design_file r} core_channel]} {
  error "core period: cannot read $core_design_file from [pwd]: $core_channel"
}
set core_design_text [read $core_channel]
close $core_channel

set core_period_ns ""
foreach core_clock [regexp -all -inline {\{[^{}]*\}} $core_design_text] {
  if {[regexp {"port"\s*:\s*"clk_core"} $core_clock]} {
    if {$core_period_ns ne "" || ![regexp {"period_ns"\s*:\s*([0-9]+(\.[0-9]+)?)} $core_clock -> core_period_ns]} {
      error "core period: $core_design_file needs exactly one clk_core clock with a period_ns"
    }
  }
}
if {$core_period_ns eq ""} {
  error "core period: $core_design_file has no clk_core clock"
}

# Crossings and asynchronous ports are bounded 0.5 ns under the core period,
# the margin that the 8.0 ns bounds kept under 8.51 ns, so that the bits of a
# Gray pointer or held word still land within one capture cycle.
set core_async_bound_ns [expr {$core_period_ns - 0.5}]
