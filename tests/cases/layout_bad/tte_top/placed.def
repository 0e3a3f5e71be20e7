VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228000 216000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_pipe0 tte_pipe + FIXED ( 8000 8000 ) N ;
    - u_pipe1 tte_pipe + FIXED ( 120000 8000 ) FN ;
    - port_buffer0 BUFx4_ASAP7_75t_R + PLACED ( 2160 100000 ) N ;
    - port_buffer1 BUFx4_ASAP7_75t_R + PLACED ( 223000 100000 ) N ;
END COMPONENTS
END DESIGN
