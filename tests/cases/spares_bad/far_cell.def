# A logic cell 580 um from the only cluster
VERSION 5.8 ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 500000 ) ;
COMPONENTS 22 ;
    - spare_c00_inv_2_a sg13g2_inv_2 + PLACED ( 100000 100000 ) N ;
    - spare_c00_inv_2_b sg13g2_inv_2 + PLACED ( 105000 100000 ) N ;
    - spare_c00_nand2_1_a sg13g2_nand2_1 + PLACED ( 110000 100000 ) N ;
    - spare_c00_nand2_1_b sg13g2_nand2_1 + PLACED ( 115000 100000 ) N ;
    - spare_c00_nor2_1_a sg13g2_nor2_1 + PLACED ( 120000 100000 ) N ;
    - spare_c00_nor2_1_b sg13g2_nor2_1 + PLACED ( 125000 100000 ) N ;
    - spare_c00_and2_1_a sg13g2_and2_1 + PLACED ( 130000 100000 ) N ;
    - spare_c00_or2_1_a sg13g2_or2_1 + PLACED ( 135000 100000 ) N ;
    - spare_c00_xor2_1_a sg13g2_xor2_1 + PLACED ( 140000 100000 ) N ;
    - spare_c00_mux2_1_a sg13g2_mux2_1 + PLACED ( 145000 100000 ) N ;
    - spare_c00_a21oi_1_a sg13g2_a21oi_1 + PLACED ( 150000 100000 ) N ;
    - spare_c00_o21ai_1_a sg13g2_o21ai_1 + PLACED ( 155000 100000 ) N ;
    - spare_c00_buf_8_a sg13g2_buf_8 + PLACED ( 160000 100000 ) N ;
    - spare_c00_dfrbp_1_a sg13g2_dfrbp_1 + PLACED ( 165000 100000 ) N ;
    - spare_c00_dfrbp_1_b sg13g2_dfrbp_1 + PLACED ( 170000 100000 ) N ;
    - spare_c00_tiehi_a sg13g2_tiehi + PLACED ( 175000 100000 ) N ;
    - spare_c00_tie_a sg13g2_tielo + PLACED ( 180000 103780 ) FS ;
    - spare_c00_tie_b sg13g2_tielo + PLACED ( 182000 103780 ) FS ;
    - spare_c00_tie_c sg13g2_tielo + PLACED ( 184000 103780 ) FS ;
    - spare_c00_tie_d sg13g2_tielo + PLACED ( 186000 103780 ) FS ;
    - u_near sg13g2_inv_1 + PLACED ( 120000 120000 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 400000 400000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_c00_tie_a_net ( spare_c00_tie_a L_LO ) ( spare_c00_inv_2_a A ) ( spare_c00_nand2_1_b A ) ( spare_c00_nor2_1_b A ) ( spare_c00_or2_1_a A ) ( spare_c00_mux2_1_a A0 ) ( spare_c00_a21oi_1_a A2 ) ( spare_c00_o21ai_1_a B1 ) ( spare_c00_dfrbp_1_a RESET_B ) + USE SIGNAL ;
    - spare_c00_tie_b_net ( spare_c00_tie_b L_LO ) ( spare_c00_inv_2_b A ) ( spare_c00_nand2_1_b B ) ( spare_c00_nor2_1_b B ) ( spare_c00_or2_1_a B ) ( spare_c00_mux2_1_a A1 ) ( spare_c00_a21oi_1_a B1 ) ( spare_c00_buf_8_a A ) ( spare_c00_dfrbp_1_b CLK ) + USE SIGNAL ;
    - spare_c00_tie_c_net ( spare_c00_tie_c L_LO ) ( spare_c00_nand2_1_a A ) ( spare_c00_nor2_1_a A ) ( spare_c00_and2_1_a A ) ( spare_c00_xor2_1_a A ) ( spare_c00_mux2_1_a S ) ( spare_c00_o21ai_1_a A1 ) ( spare_c00_dfrbp_1_a CLK ) ( spare_c00_dfrbp_1_b D ) + USE SIGNAL ;
    - spare_c00_tie_d_net ( spare_c00_tie_d L_LO ) ( spare_c00_nand2_1_a B ) ( spare_c00_nor2_1_a B ) ( spare_c00_and2_1_a B ) ( spare_c00_xor2_1_a B ) ( spare_c00_a21oi_1_a A1 ) ( spare_c00_o21ai_1_a A2 ) ( spare_c00_dfrbp_1_a D ) ( spare_c00_dfrbp_1_b RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
