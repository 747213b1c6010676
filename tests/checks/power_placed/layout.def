VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 140 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - out INVx1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_buffered ( flop CLK ) ( clock_buffer Y ) + USE SIGNAL ;
    - d ( PIN d ) ( data_buffer A ) + USE SIGNAL ;
    - d_buffered ( flop D ) ( data_buffer Y ) + USE SIGNAL ;
    - q ( PIN q ) ( out Y ) + USE SIGNAL ;
    - q_inverted ( out A ) ( flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
