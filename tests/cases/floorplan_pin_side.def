VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 361 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_rx.dq_buffer BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - rx_dq[0] + NET rx_dq[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 10758 ) N ;
    - tx_dq[0] + NET tx_dq[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16200 42 ) N ;
    - wr_push + NET wr_push + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 10758 ) N ;
END PINS
NETS 3 ;
    - rx_dq[0] ( PIN rx_dq[0] ) ( u_rx.dq_buffer A ) + USE SIGNAL ;
    - tx_dq[0] ( PIN tx_dq[0] ) ( u_rx.dq_buffer Y ) + USE SIGNAL ;
    - wr_push ( PIN wr_push ) + USE SIGNAL ;
END NETS
END DESIGN
