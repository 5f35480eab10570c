# Garble the slack of the first hold row
0,/^slack\tmin\thold\t/s/^\(slack\tmin\thold\t[0-9]*\t\)[-0-9.]*/\1n.a./
