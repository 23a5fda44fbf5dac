VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 45000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram_256x64 + PLACED ( 0 0 ) N ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
END COMPONENTS
END DESIGN
