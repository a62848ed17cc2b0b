VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5184 2160 ) ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - _001_ INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_debug_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 0 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_fold + NET clk_fold + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - _000_ ( _001_ Y ) ( state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_fold ( PIN clk_fold ) ( state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( _001_ A ) + USE SIGNAL ;
    - q ( PIN q ) ( state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( state\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
