# The scan_out[0] pad taken off its chain and put on a capture flop of row bank 2, which toggles in function
s/ ( u_pad_s_scan_out_0 c2p )//
s/( u_core\.u_bank_row2\.capture\\\[4\\\]\$_DFF_P_ Q )/& ( u_pad_s_scan_out_0 c2p )/
