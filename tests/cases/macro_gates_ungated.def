VERSION 5.8 ;
DESIGN macro_gates_ungated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - bank_a fakeram7_64x256 + FIXED ( 1000 1000 ) N ;
    - bank_b fakeram7_64x256 + FIXED ( 50000 1000 ) N ;
    - gate_a ICGx1_ASAP7_75t_SL + PLACED ( 40000 60000 ) N ;
    - clkbuf_b BUFx4_ASAP7_75t_SL + PLACED ( 45000 60000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( gate_a CLK ) ( clkbuf_b A ) + USE CLOCK ;
    - clk_a ( gate_a GCLK ) ( bank_a clk ) + USE CLOCK ;
    - clk_b ( clkbuf_b Y ) ( bank_b clk ) + USE CLOCK ;
END NETS
END DESIGN
