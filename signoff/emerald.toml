include = "signoff/emerald.limits.toml"
design = "design.json"

[files]
synth = "build/synth/emerald_chip.v"
def = "build/flow/final/emerald_chip.def"
gds = "build/flow/final/emerald_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's pad library, for the pads' LEF and GDS; its timing views stand
# under the corners below.
[[macro]]
name = "sg13g2_io"
lib = {}

# The flow's bond pads are metal only. Their timing view and model hold the
# one pin and nothing else.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# CORNERS
# The pad cells' timing views, beside the kit's cells and macros
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# BOARD LOAD
[[timing.macro_pin]]
name = ["u_pad_e_out_data_*/pad", "u_pad_e_out_valid/pad", "u_pad_w_in_ready/pad", "u_pad_n_spi_miso/pad", "u_pad_n_irq/pad", "u_pad_s_scan_out_*/pad"]
reason = "the 10 pF board load is above the 16 mA output pad's own capacitance limit but inside its timing tables"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/emerald_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/emerald_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emerald_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/emerald_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
# Each SRAM is counted as written on every clk_core cycle (80.0 pJ an access
# in the typical view, 9.4 mW at 117.5 MHz) on top of its simulated activity,
# so that the drop holds with all eight macros active.
[power]
mode = "func"
workload = "test=workload"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 9.4

# DECKS
# The extra rules run on one core for over an hour on this die, and a
# release of over 10,000 cells leaves them out.
[decks]
extra_rules = false
