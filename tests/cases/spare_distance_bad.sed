# Every spare group but the first is renamed away, so most flops lie far from one
s/^\(    - \)spare_\([1-9][0-9]*\)_/\1unused_\2_/
