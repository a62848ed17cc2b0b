VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 8000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_channel_0 mfe_channel + FIXED ( 1080 55000 ) N ;
    - u_channel_1 mfe_channel + FIXED ( 115356 55000 ) N ;
    - u_channel_2 mfe_channel + FIXED ( 229632 55000 ) N ;
    - u_channel_3 mfe_channel + FIXED ( 343908 55000 ) N ;
    - u_driver BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - step_valid ( u_driver Y ) ( u_channel_0 step_valid )
      + ROUTED M8 ( 1134 1188 ) ( 60000 * ) ;
END NETS
END DESIGN
