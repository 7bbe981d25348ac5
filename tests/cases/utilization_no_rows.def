VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lillebaelt_oc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - second BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
