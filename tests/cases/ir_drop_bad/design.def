VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_drop_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 560 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - u_load0 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_load1 BUFx4_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - u_load2 BUFx4_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - u_load3 BUFx4_ASAP7_75t_R + PLACED ( 4536 0 ) N ;
    - u_load4 BUFx4_ASAP7_75t_R + PLACED ( 6048 0 ) N ;
    - u_load5 BUFx4_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - u_load6 BUFx4_ASAP7_75t_R + PLACED ( 9072 0 ) N ;
    - u_load7 BUFx4_ASAP7_75t_R + PLACED ( 10584 0 ) N ;
    - u_load8 BUFx4_ASAP7_75t_R + PLACED ( 12096 0 ) N ;
    - u_load9 BUFx4_ASAP7_75t_R + PLACED ( 13608 0 ) N ;
    - u_load10 BUFx4_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
    - u_load11 BUFx4_ASAP7_75t_R + PLACED ( 16632 0 ) N ;
    - u_load12 BUFx4_ASAP7_75t_R + PLACED ( 18144 0 ) N ;
    - u_load13 BUFx4_ASAP7_75t_R + PLACED ( 19656 0 ) N ;
    - u_load14 BUFx4_ASAP7_75t_R + PLACED ( 21168 0 ) N ;
    - u_load15 BUFx4_ASAP7_75t_R + PLACED ( 22680 0 ) N ;
    - u_load16 BUFx4_ASAP7_75t_R + PLACED ( 24192 0 ) N ;
    - u_load17 BUFx4_ASAP7_75t_R + PLACED ( 25704 0 ) N ;
    - u_load18 BUFx4_ASAP7_75t_R + PLACED ( 27216 0 ) N ;
    - u_load19 BUFx4_ASAP7_75t_R + PLACED ( 28728 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 30240 270 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 30240 0 ) ;
END SPECIALNETS
END DESIGN
