# The fail bits clear when the drain has ended and the March test starts, not while the accepted start waits
s/^\( *end else if (\)clear\() begin\)$/\1state == IDLE \& start\2/
