VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_depth_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 18 ;
    - u_pad_clk sg13g2_IOPadIn + PLACED ( 10000 200000 ) N ;
    - u_mux sg13g2_mux2_2 + PLACED ( 30000 200000 ) N ;
    - u_sleep sg13g2_slgcp_1 + PLACED ( 50000 200000 ) N ;
    - u_tree_1 sg13g2_buf_8 + PLACED ( 70000 200000 ) N ;
    - u_tree_2 sg13g2_buf_8 + PLACED ( 90000 200000 ) N ;
    - u_tree_3 sg13g2_buf_8 + PLACED ( 110000 200000 ) N ;
    - u_tree_4 sg13g2_buf_8 + PLACED ( 130000 200000 ) N ;
    - u_tree_5 sg13g2_buf_8 + PLACED ( 150000 200000 ) N ;
    - u_tree_6 sg13g2_buf_8 + PLACED ( 170000 200000 ) N ;
    - u_tree_7 sg13g2_buf_8 + PLACED ( 190000 200000 ) N ;
    - u_tree_8 sg13g2_buf_8 + PLACED ( 210000 200000 ) N ;
    - u_tree_9 sg13g2_buf_8 + PLACED ( 230000 200000 ) N ;
    - u_tree_10 sg13g2_buf_8 + PLACED ( 250000 200000 ) N ;
    - u_tree_11 sg13g2_buf_8 + PLACED ( 270000 200000 ) N ;
    - u_tree_12 sg13g2_buf_8 + PLACED ( 290000 200000 ) N ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 310000 200000 ) N ;
    - u_and sg13g2_and2_1 + PLACED ( 330000 200000 ) N ;
    - u_flop_anded sg13g2_dfrbpq_1 + PLACED ( 350000 200000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - clk_core ( PIN clk_core ) ( u_pad_clk pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 16 ;
    - pad_core ( u_pad_clk p2c ) ( u_mux A0 ) + USE CLOCK ;
    - root ( u_mux X ) ( u_sleep CLK ) + USE CLOCK ;
    - gated ( u_sleep GCLK ) ( u_tree_1 A ) ( u_and A ) + USE CLOCK ;
    - tree_1 ( u_tree_1 X ) ( u_tree_2 A ) + USE CLOCK ;
    - tree_2 ( u_tree_2 X ) ( u_tree_3 A ) + USE CLOCK ;
    - tree_3 ( u_tree_3 X ) ( u_tree_4 A ) + USE CLOCK ;
    - tree_4 ( u_tree_4 X ) ( u_tree_5 A ) + USE CLOCK ;
    - tree_5 ( u_tree_5 X ) ( u_tree_6 A ) + USE CLOCK ;
    - tree_6 ( u_tree_6 X ) ( u_tree_7 A ) + USE CLOCK ;
    - tree_7 ( u_tree_7 X ) ( u_tree_8 A ) + USE CLOCK ;
    - tree_8 ( u_tree_8 X ) ( u_tree_9 A ) + USE CLOCK ;
    - tree_9 ( u_tree_9 X ) ( u_tree_10 A ) + USE CLOCK ;
    - tree_10 ( u_tree_10 X ) ( u_tree_11 A ) + USE CLOCK ;
    - tree_11 ( u_tree_11 X ) ( u_tree_12 A ) + USE CLOCK ;
    - tree_12 ( u_tree_12 X ) ( u_flop CLK ) + USE CLOCK ;
    - anded ( u_and X ) ( u_flop_anded CLK ) + USE CLOCK ;
END NETS
END DESIGN
