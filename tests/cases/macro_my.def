VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 155520 233280 ) ;
COMPONENTS 2 ;
    - u_grid.g_bank\[0\].u_bank.u_mem fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_grid.g_bank\[3\].u_bank.u_mem fakeram_256x128 + FIXED ( 137720 1080 ) N ;
END COMPONENTS
END DESIGN
