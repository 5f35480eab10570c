# Decap and fill leave rows 10 to 19, and 512 scan flops leave the placed design
/^    - DECAP_1[0-9]_[0-9]* /d
/^    - u_core\.u_neuron_state\.g_stamp\\\[[0-3]\\\]\..* sg13g2_sdfrbpq_[12] /d
