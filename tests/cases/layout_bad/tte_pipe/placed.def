VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tte_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3564 2160 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - u_gate0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
    - u_gate1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2592 2430 ) FS ;
    - u_gate2 INVx2_ASAP7_75t_SL + PLACED ( 3024 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 8000 2160 ) N ;
END COMPONENTS
END DESIGN
