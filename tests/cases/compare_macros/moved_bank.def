VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102276 90180 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 47088 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 34418 47136 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 51138 47088 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 84476 47088 ) N ;
END COMPONENTS
END DESIGN
