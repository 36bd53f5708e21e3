VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_trainer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4435200 1126440 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 9198 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - TRN ( 100000 54000 ) ( 4415200 1072440 ) ;
END REGIONS
COMPONENTS 22 ;
    - u_trainer.spare_r2_c10.inv_1_1 sg13g2_inv_1 + PLACED ( 2000000 563220 ) N ;
    - u_trainer.spare_r2_c10.inv_4_1 sg13g2_inv_4 + PLACED ( 2001440 563220 ) N ;
    - u_trainer.spare_r2_c10.buf_1_1 sg13g2_buf_1 + PLACED ( 2004320 563220 ) N ;
    - u_trainer.spare_r2_c10.buf_4_1 sg13g2_buf_4 + PLACED ( 2006240 563220 ) N ;
    - u_trainer.spare_r2_c10.nand2_1_1 sg13g2_nand2_1 + PLACED ( 2010080 563220 ) N ;
    - u_trainer.spare_r2_c10.nor2_1_1 sg13g2_nor2_1 + PLACED ( 2012000 563220 ) N ;
    - u_trainer.spare_r2_c10.and2_1_1 sg13g2_and2_1 + PLACED ( 2013920 563220 ) N ;
    - u_trainer.spare_r2_c10.or2_1_1 sg13g2_or2_1 + PLACED ( 2016320 563220 ) N ;
    - u_trainer.spare_r2_c10.a21oi_1_1 sg13g2_a21oi_1 + PLACED ( 2018720 563220 ) N ;
    - u_trainer.spare_r2_c10.o21ai_1_1 sg13g2_o21ai_1 + PLACED ( 2021120 563220 ) N ;
    - u_trainer.spare_r2_c10.mux2_1_1 sg13g2_mux2_1 + PLACED ( 2023520 563220 ) N ;
    - u_trainer.spare_r2_c10.xor2_1_1 sg13g2_xor2_1 + PLACED ( 2028320 563220 ) N ;
    - u_trainer.spare_r2_c10.sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 2032160 563220 ) N ;
    - u_trainer.spare_r2_c10.sdfrbpq_1_2 sg13g2_sdfrbpq_1 + PLACED ( 2048960 563220 ) N ;
    - u_trainer.spare_r2_c10.tie_1 sg13g2_tielo + PLACED ( 2000000 567000 ) N ;
    - u_trainer.spare_r2_c10.tie_2 sg13g2_tielo + PLACED ( 2001920 567000 ) N ;
    - u_trainer.spare_r2_c10.tie_3 sg13g2_tielo + PLACED ( 2003840 567000 ) N ;
    - u_trainer.spare_r2_c10.tie_4 sg13g2_tielo + PLACED ( 2005760 567000 ) N ;
    - u_trainer.spare_r2_c10.tie_5 sg13g2_tielo + PLACED ( 2007680 567000 ) N ;
    - u_trainer.reach_149 sg13g2_buf_1 + PLACED ( 1865514 564215 ) N ;
    - u_trainer.reach_151 sg13g2_buf_1 + PLACED ( 2165514 564215 ) N ;
    - u_trainer.reach_160 sg13g2_buf_1 + PLACED ( 2174514 564215 ) N ;
END COMPONENTS
NETS 5 ;
    - u_trainer.spare_r2_c10.tie_1_lo ( u_trainer.spare_r2_c10.tie_1 L_LO ) ( u_trainer.spare_r2_c10.inv_1_1 A ) ( u_trainer.spare_r2_c10.inv_4_1 A ) ( u_trainer.spare_r2_c10.buf_1_1 A ) ( u_trainer.spare_r2_c10.buf_4_1 A ) ( u_trainer.spare_r2_c10.nand2_1_1 A ) ( u_trainer.spare_r2_c10.nand2_1_1 B ) ( u_trainer.spare_r2_c10.nor2_1_1 A ) + USE SIGNAL ;
    - u_trainer.spare_r2_c10.tie_2_lo ( u_trainer.spare_r2_c10.tie_2 L_LO ) ( u_trainer.spare_r2_c10.nor2_1_1 B ) ( u_trainer.spare_r2_c10.and2_1_1 A ) ( u_trainer.spare_r2_c10.and2_1_1 B ) ( u_trainer.spare_r2_c10.or2_1_1 A ) ( u_trainer.spare_r2_c10.or2_1_1 B ) ( u_trainer.spare_r2_c10.a21oi_1_1 A1 ) ( u_trainer.spare_r2_c10.a21oi_1_1 A2 ) + USE SIGNAL ;
    - u_trainer.spare_r2_c10.tie_3_lo ( u_trainer.spare_r2_c10.tie_3 L_LO ) ( u_trainer.spare_r2_c10.a21oi_1_1 B1 ) ( u_trainer.spare_r2_c10.o21ai_1_1 A1 ) ( u_trainer.spare_r2_c10.o21ai_1_1 A2 ) ( u_trainer.spare_r2_c10.o21ai_1_1 B1 ) ( u_trainer.spare_r2_c10.mux2_1_1 A0 ) ( u_trainer.spare_r2_c10.mux2_1_1 A1 ) ( u_trainer.spare_r2_c10.mux2_1_1 S ) + USE SIGNAL ;
    - u_trainer.spare_r2_c10.tie_4_lo ( u_trainer.spare_r2_c10.tie_4 L_LO ) ( u_trainer.spare_r2_c10.xor2_1_1 A ) ( u_trainer.spare_r2_c10.xor2_1_1 B ) ( u_trainer.spare_r2_c10.sdfrbpq_1_1 D ) ( u_trainer.spare_r2_c10.sdfrbpq_1_1 SCD ) ( u_trainer.spare_r2_c10.sdfrbpq_1_1 SCE ) ( u_trainer.spare_r2_c10.sdfrbpq_1_1 RESET_B ) ( u_trainer.spare_r2_c10.sdfrbpq_1_1 CLK ) + USE SIGNAL ;
    - u_trainer.spare_r2_c10.tie_5_lo ( u_trainer.spare_r2_c10.tie_5 L_LO ) ( u_trainer.spare_r2_c10.sdfrbpq_1_2 D ) ( u_trainer.spare_r2_c10.sdfrbpq_1_2 SCD ) ( u_trainer.spare_r2_c10.sdfrbpq_1_2 SCE ) ( u_trainer.spare_r2_c10.sdfrbpq_1_2 RESET_B ) ( u_trainer.spare_r2_c10.sdfrbpq_1_2 CLK ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - TRN u_trainer.spare_r2_c10.inv_1_1 u_trainer.spare_r2_c10.inv_4_1 u_trainer.spare_r2_c10.buf_1_1 u_trainer.spare_r2_c10.buf_4_1 u_trainer.spare_r2_c10.nand2_1_1 u_trainer.spare_r2_c10.nor2_1_1 u_trainer.spare_r2_c10.and2_1_1 u_trainer.spare_r2_c10.or2_1_1 u_trainer.spare_r2_c10.a21oi_1_1 u_trainer.spare_r2_c10.o21ai_1_1 u_trainer.spare_r2_c10.mux2_1_1 u_trainer.spare_r2_c10.xor2_1_1 u_trainer.spare_r2_c10.sdfrbpq_1_1 u_trainer.spare_r2_c10.sdfrbpq_1_2 u_trainer.spare_r2_c10.tie_1 u_trainer.spare_r2_c10.tie_2 u_trainer.spare_r2_c10.tie_3 u_trainer.spare_r2_c10.tie_4 u_trainer.spare_r2_c10.tie_5 u_trainer.reach_149 u_trainer.reach_151 u_trainer.reach_160 + REGION TRN ;
END GROUPS
END DESIGN
