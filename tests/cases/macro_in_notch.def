VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1000000 ) ( 1000000 1000000 ) ( 1000000 500000 ) ( 2000000 500000 ) ( 2000000 0 ) ;
ROW ROW_0 CoreSite 0 0 N DO 4166 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_symbol_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1200000 600000 ) FS ;
    - u_core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 300000 ) N ;
    - u_core.next_gate sg13g2_nand2_1 + PLACED ( 420000 300000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 300000 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_core.state_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
