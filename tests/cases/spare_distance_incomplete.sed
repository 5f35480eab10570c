# The mux of group 35, the group nearest the farthest flop, renamed away
s/^\(    - \)spare_35_8_mux2_1 /\1unused_35_8_mux2_1 /
