# Decap and fill leave rows 10 to 19, and the 3,592 scan flops of the neuron
# state (4.8 points of utilization) leave the layout
/^    - DECAP_1[0-9]_[0-9]* /d
/^    - u_core\.u_neuron_state\..* sg13g2_sdfrbpq_[12] /d
