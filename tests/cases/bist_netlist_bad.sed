# Row bank 2 has its top BIST data bit stuck at 0
/RM_IHPSG13_1P_512x64_c2_bm_bist \\u_core\.u_bank_row2\./,/;/s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
