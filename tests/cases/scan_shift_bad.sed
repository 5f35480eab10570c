# One capture flop of row bank 2 has its scan enable tied off, so it takes D in shift
/^ *sg13g2_sdfrbpq_[12] \\u_core\.u_bank_row2\.capture\[7\]\$_DFF_P_ /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
