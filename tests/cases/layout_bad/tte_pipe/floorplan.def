VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tte_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_flop0 SDFHx1_ASAP7_75t_R ;
    - u_flop1 SDFHx1_ASAP7_75t_R ;
    - u_flop2 SDFHx1_ASAP7_75t_R ;
    - u_gate0 NAND2xp5_ASAP7_75t_SL ;
    - u_gate1 NAND2xp5_ASAP7_75t_SL ;
    - u_gate2 INVx2_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
