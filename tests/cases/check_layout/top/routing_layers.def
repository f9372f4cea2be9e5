# A signal net routed on M8, which carries only the supply mesh.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 780000 400000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 14400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 399190 FS DO 14400 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - clock_input_buffer BUFx2_ASAP7_75t_L + PLACED ( 700000 200070 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 779900 200004 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( clock_input_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 700000 200000 ) ( 779800 200000 ) ;
END NETS
END DESIGN
