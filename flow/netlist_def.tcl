set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design emerald_chip
write_def $::env(NETLIST_DEF)
