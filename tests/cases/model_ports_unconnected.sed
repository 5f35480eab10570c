# The pad of in_data[3] cut off from its port
s/^\(    - in_data\[3\] ( PIN in_data\[3\] )\) ( u_pad_w_in_data_3 pad )/\1/
