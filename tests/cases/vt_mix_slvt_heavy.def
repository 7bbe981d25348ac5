VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lillebaelt_oc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - first INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second BUFx2_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - third NAND2x1_ASAP7_75t_SL + PLACED ( 5022 1080 ) N ;
    - fourth INVx2_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
END COMPONENTS
END DESIGN
