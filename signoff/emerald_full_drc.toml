include = "signoff/emerald.limits.toml"
name = "emerald"
design = "design.json"

# The extra rules ran past 180 minutes (patience 3) on release 1.5's GDS
# on an otherwise idle machine; five times the base time-outs is 300 minutes.
patience = 5

# The kit's full DRC deck, extra rules included, on the final GDS. Only the
# drc check is run from this file (make drc-full), and every other check
# stays with signoff/emerald.toml.
[files]
def = "build/flow/final/emerald_chip.def"
gds = "build/flow/final/emerald_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's pad library, for the pads' LEF and GDS
[[macro]]
name = "sg13g2_io"
lib = {}

# The flow's bond pads are metal only.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# DECKS
# The extra rules run on one core, for over three hours on this die.
[decks]
extra_rules = true
