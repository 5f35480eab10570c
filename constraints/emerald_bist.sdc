# The macros time their BIST port from the same clock pin whatever A_BIST_EN
# holds, so memory BIST at speed is timed by the functional constraints.
source constraints/emerald_func.sdc
