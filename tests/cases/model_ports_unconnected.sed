# The pad of in_data[3] cut off from its port
s/^\(    \.pad(\)in_data\[3\]\());\)$/\1\2/
