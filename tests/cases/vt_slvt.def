# Layout with one SLVT clock buffer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
COMPONENTS 5 ;
    - u_in BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - clkbuf_0_clk INVx1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET qn + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_flop CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_in A ) + USE SIGNAL ;
    - mid ( u_in Y ) ( u_flop D ) + USE SIGNAL ;
    - qn ( u_flop QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
