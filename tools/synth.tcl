lassign $argv out_dir threads rtl_dir
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads

# LIBRARIES
# Slow corner. The macros come last, because the first file sets the units.
read_liberty [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads only where the RTL places them, no latch, delay or tristate cell, and
# no scan flop, since scan flops are swapped in after the floorplan.
set_dont_use {
  sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*
  sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# DESIGN
read_rtl -top emerald_chip [lsort [glob $rtl_dir/*.sv]]

# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that the sign-off's register-by-register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The core period comes from design.json at the checkout's root, which an
# SDC file may read only from a folder named here.
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/emerald_func.sdc

# Pads stay although the scan inputs are unread until scan is stitched.
set_dont_touch [get_cells u_pad_*]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/emerald_chip.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/checks.txt

# TIMING BY CLOCK
# Ideal clocks and estimated wires at the slow corner, so the figures guide
# the RTL and do not stand in for timing after layout.
set summary [open $out_dir/TIMING.txt w]
puts $summary "clock     worst_ns  failing_endpoints"
set worst_ends {}
foreach clock {clk_core clk_io spi_sclk} {
  report_checks -to [get_clocks $clock] -format end -path_count 100000 > $out_dir/endpoints_$clock.txt
  report_checks -to [get_clocks $clock] -path_count 10 > $out_dir/paths_$clock.txt
  set worst none
  set failing 0
  set report [open $out_dir/endpoints_$clock.txt]
  foreach line [split [read $report] \n] {
    if {![regexp {^Endpoint \S+, slack (-?[0-9.]+)} $line -> slack]} continue
    if {$worst eq "none"} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      if {$failing <= 10} {
        lappend worst_ends $line
      }
    }
  }
  close $report
  puts $summary [format "%-9s %8s  %d" $clock $worst $failing]
}
puts $summary "\nWorst failing endpoints (full paths in paths_CLOCK.txt):"
puts $summary [join $worst_ends \n]
close $summary
