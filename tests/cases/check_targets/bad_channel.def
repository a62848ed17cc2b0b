VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - u_second INVx1_ASAP7_75t_SL + PLACED ( 1296 1080 ) FS ;
    - u_third INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) FS ;
    - u_fourth INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_fold + NET clk_fold + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 -36 ) ( 36 36 )
        + PLACED ( 3780 36 ) N ;
END PINS
NETS 1 ;
    - clk_fold ( PIN clk_fold ) ( u_first A )
      + ROUTED M2 ( 1134 1188 ) ( 3780 * )
      NEW M7 ( 3780 36 ) ( * 1188 ) ;
END NETS
END DESIGN
