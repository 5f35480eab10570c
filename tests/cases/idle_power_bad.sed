# Every clock gate is held open, as if its enable were stuck high
/^ *sg13g2_slgcp_1 /,/;/s/\.GATE([^)]*)/.GATE(1'b1)/
