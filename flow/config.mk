# DESIGN
export DESIGN_NAME     = emerald_chip
export DESIGN_NICKNAME = emerald
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
# Slow and fast views of the cells, pads and bank macros, so that the
# resizer sees setup and hold at their own corners. The platform's copies of
# the bank views give the read data's capacitance limit in farads (6.4e-14)
# on a pF scale, so the kit's own views, the same but for 0.064 pF there, are
# read instead.
export BANK_MACRO      = RM_IHPSG13_1P_512x64_c2_bm_bist
export BANK_LIB_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(BANK_LIB_DIR)/$(BANK_MACRO)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         $(BANK_LIB_DIR)/$(BANK_MACRO)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                         $(BANK_LIB_DIR)/$(BANK_MACRO)_typ_1p20V_25C.lib

# Pads are instantiated in the netlist and never used as buffers. The
# platform adds its own list to this one.
export DONT_USE_CELLS = sg13g2_IOPad*

# FLOORPLAN
# The outline follows from the cell area and the macro area at 52%
# utilization, counted on the routed design as the sign-off counts it: every
# cell with a signal pin (scan, tree, repair, spare, tie and antenna cells)
# and the macros, without decap and fill, over the rows' area.
# ROUTED_CELL_AREA is that cell area in um2 and is fixed at RTL freeze. With
# 0 the netlist's area with scan flops stands in.
export CORE_UTIL_TARGET    = 0.52
export CORE_UTIL_TOLERANCE = 0.5
export ROUTED_CELL_AREA   ?= 1353508
export SPINE_MIN_WIDTH    = 300
export CHANNEL_MIN_HEIGHT = 450
export CORE_TO_PAD_GAP    = 40
export MACRO_KEEPOUT      = 10
export NECK_MOUTH_DEPTH   = 75
# Placement regions (regions.tcl): the least room that each must give its
# unit, at a density and with a share of tree, repair and spare cells over
# its own, and the regions' shape in um
export REGION_DENSITY     = 0.65
export REGION_SHARE       = 1.15
export REGION_BANK_DEPTH  = 350
export REGION_BANK_WIDTH  = 520
export REGION_CENTRE_WING = 0
export REGION_REGISTERS_HEIGHT = 90
export REGION_FIFO_WIDTH  = 160
export REGION_PIN_STRIP   = 30
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)outline.tcl
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export MAKE_TRACKS        = $(FLOW_SCRIPTS)tracks.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
export PDN_TCL                = $(FLOW_SCRIPTS)pdn.tcl
export PDN_RING_WIDTH         = 10.0
export PDN_RING_SPACING       = 5.0
export PDN_STRIPE_WIDTH       = 4.0
export PDN_STRIPE_PITCH       = 75.6
export PDN_MACRO_STRIPE_WIDTH = 2.0
export PDN_MACRO_STRIPE_PITCH = 30.0

# PLACEMENT
export PLACE_DENSITY                 = 0.55
export DONT_BUFFER_PORTS             = 1
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)region_join.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SCRIPTS)region_release.tcl
export PRE_RESIZE_TCL                = $(FLOW_SCRIPTS)spares.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)place_repair.tcl
export SCAN_CHAINS                   = 4
export SCAN_CLOCK                    = test_clk
# The chains end at BIST state, which holds still in function
export SCAN_TAIL_FLOPS               = u_core.u_mbist.* u_core.u_bank_*.bist_enable_*
export SPARE_PITCH                   = 240
export SPARE_REACH                   = 240
export TNS_END_PERCENT               = 100

# CLOCK TREE
# The functional clocks' trees are the project's own (clock_tree.tcl, run
# first in POST_CTS_TCL), with upper levels that branch up to eight ways.
# The flow's tree step keeps what stands (clock_roots.tcl sets CTS_ARGS to
# that), and the flow's tree builder makes only the test clock's tree, with
# the options below, once the others stand. The cells' fanout limit of 8
# binds every tree. Timing is repaired after the trees in POST_CTS_TCL, once
# the port budgets follow them.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)clock_roots.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)post_cts.tcl
export CLOCK_TREE_TCL         = $(FLOW_SCRIPTS)clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(TOOL_CTS_ARGS)

# REPAIR
# The SRAM inputs need extra hold margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to 0.1 ns in func and bist: the sign-off's aim of
# 0.05 ns and 0.05 ns for its extraction against the flow's. On release
# 1.3's layout timed at 7.50 ns, 99% of the endpoints within 0.3 ns of the
# period came out no more than 0.02 ns worse at the sign-off than on the
# flow's extraction. The two worse by 0.14 ns end long nets with slews over
# 0.75 ns. At 7.50 ns the SRAM read cannot reach the former 0.5 ns, and
# repair toward it would upsize and buffer widely.
export SETUP_SLACK_MARGIN = 0.1

# ECO
# The routed design is repaired only where it misses on extracted wires. Its
# hold margin is what the flow's extraction read over the sign-off's, with
# some to spare. Setup takes the same 0.1 ns as placement, since the ECO
# times the same extraction that the margin was measured on.
export ECO_HOLD_MARGIN  = 0.03
export ECO_SETUP_MARGIN = 0.1

# GLOBAL ROUTE
# The capacity kept back for the detailed router is set in the global route
# hook alone, so that the placer does not swell cells for it. Antennas are
# repaired there too, with margin, in place of the flow's own pass.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1
# The hook repairs setup and hold on the global routes, without the flow's
# design repair (global_route_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE AND FILL
# Decap goes in before detailed routing, so the filler list holds fill only.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# FINAL TIMING
# The kit's reference extraction rules are nominal. Its maximum and minimum
# RC lie about 12% either side, so each corner scales the capacitance.
export EXTRACTION_RULES  = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export EXTRACTION_SPREAD = slow 1.12 fast 0.88

# GDS
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds
