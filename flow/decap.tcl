# DECAP
# Decap cells take every gap of four sites or more before detailed routing, so
# that the router wires around them. Plain fill takes what is left once the
# routes stand.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4}
global_connect
