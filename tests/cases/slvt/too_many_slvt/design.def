VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 10152 0 ) N ;
    - slow_0 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - slow_1 NAND2x1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - slow_2 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - slow_3 AO22x1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - slow_4 XOR2x1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 6480 0 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 8640 0 ) N ;
END COMPONENTS
END DESIGN
