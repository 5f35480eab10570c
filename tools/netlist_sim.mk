# NETLIST SIMULATION
# poppy builds and runs in one call, in four states. Netlists run from X with
# the kit's cell models and their specify blocks off, and the SRAM model in
# its functional form.
POPPY ?= poppy
SIM_KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SIM_OPTIONS = -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# $(call gate_sim,TOPS,FILES,DEFINES): the command line without plusargs
gate_sim = $(POPPY) sim $(SIM_OPTIONS) $(addprefix --top ,$(1)) $(addprefix -D,$(3)) $(SIM_KIT_MODELS) $(2)
