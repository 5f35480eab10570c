# First bank of orientation N turned to S, its pins away from its channel
0,/RM_IHPSG13_1P_512x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* ) N ;/ s/\(RM_IHPSG13_1P_512x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 S ;/

# First scan link cut
0,/ SCD )/ s/ ( [^()]* SCD )//

# Mux of spare group 35 renamed away, so the group is incomplete
s/^\(    - \)spare_35_8_mux2_1 /\1unused_35_8_mux2_1 /
