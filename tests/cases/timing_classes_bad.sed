# Garble the slack of the first setup row
0,/^max\tsetup\t/s/^max\tsetup\t[-0-9.]*\t/max\tsetup\tn.a.\t/
