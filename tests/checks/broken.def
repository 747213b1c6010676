VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 9 ;
    - invert_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - invert_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - nand_a NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - nand_b NAND2xp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - tap_a TAPCELL_ASAP7_75t_R + FIXED ( 100 1080 ) N ;
    - memory fakeram_256x128 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
