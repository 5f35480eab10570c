/ sg13g2_slgcp_1 /d
