VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102276 84780 ) ;
ROW ROW_0 asap7sc7p5t 1080 3240 N DO 1854 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 3510 FS DO 1854 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 82620 N DO 1854 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - bank_0 fakeram_256x64 + PLACED ( 1080 20000 ) N ;
    - bank_1 fakeram_256x64 + PLACED ( 20000 20000 ) N ;
    - bank_2 fakeram_256x64 + PLACED ( 40000 20000 ) N ;
    - bank_3 fakeram_256x64 + PLACED ( 60000 20000 ) N ;
    - state_q DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
    - near_bank INVx1_ASAP7_75t_R + PLACED ( 18360 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_fold + NET clk_fold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 42000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -38 ) ( 9 0 )
        + PLACED ( 50000 84780 ) N ;
END PINS
NETS 3 ;
    - clk_fold ( PIN clk_fold ) ( state_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( state_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( state_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
