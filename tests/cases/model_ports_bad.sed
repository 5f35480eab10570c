# Every delay and slew of out_valid 10 ns longer
/pin("out_valid")/,/pin("rst_core_n")/s/\([",]\)\([0-9]\)\./\11\2./g
