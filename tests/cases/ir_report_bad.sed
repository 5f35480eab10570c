# The first pin of the voltage file at 1.0 V, 200 mV below the supply
2s/,[0-9.]*$/,1.000000/
