VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pmr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 361 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 361 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_fifo.u_write_gray_sync.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_wpq.first_word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_wpq.first_word\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_rrb.media_data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 10758 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3240 10758 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4320 10758 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 10758 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6480 10758 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7560 10758 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8640 10758 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9720 10758 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fifo.u_write_gray_sync.stage1\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fifo.u_write_gray_sync.stage1\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_wpq.first_word\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_wpq.first_word\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_wpq.first_word\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_wpq.first_word\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_rrb.media_data_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_rrb.media_data_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
