VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1300000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1243620 FS DO 2200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_coef RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 10080 11340 ) N ;
- u_dump0 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 10080 1128620 ) N ;
- f0 sg13g2_sdfrbpq_1 + PLACED ( 600000 600000 ) N ;
- f1 sg13g2_sdfrbpq_1 + PLACED ( 700000 600000 ) N ;
- f2 sg13g2_sdfrbpq_1 + PLACED ( 800000 600000 ) N ;
- f3 sg13g2_dfrbpq_1 + PLACED ( 900000 600000 ) N ;
END COMPONENTS
PINS 4 ;
- smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1100000 1300000 ) S ;
- other_clk + NET other_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1110000 1300000 ) S ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 900000 0 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 1000000 1300000 ) S ;
END PINS
NETS 5 ;
- smp_clk ( PIN smp_clk ) ( f0 CLK ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
- other_clk ( PIN other_clk ) ( f1 CLK ) + USE SIGNAL ;
- scan_in_0 ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
- chain_0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL
  + ROUTED TopMetal1 ( 600000 602000 ) ( 700000 * ) ;
- scan_out_0 ( f1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
