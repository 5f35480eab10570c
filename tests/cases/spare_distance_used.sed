# The select input of the mux of group 19, the group nearest the farthest flop, moved from its tie onto a logic net
s/ ( spare_19_8_mux2_1 S )//
s/^\(    - _000001_ \)/\1( spare_19_8_mux2_1 S ) /
