VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2808 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 52 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 378 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
