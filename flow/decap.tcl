# DECAP
# Decap cells take the free row space before detailed routing, so that the
# router wires around them. The smallest decap is four sites wide, so plain
# fill closes the last one to three sites of a gap.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
