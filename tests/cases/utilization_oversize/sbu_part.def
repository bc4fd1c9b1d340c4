# ============================================================================
# sbu_part.def : partition outline far larger than its cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 520 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1134 1080 ) N ;
    - _01_ NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _02_ INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - \u_out.q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - _04_ BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 3780 1350 ) FS ;
END COMPONENTS
END DESIGN
