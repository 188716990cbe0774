# Pin order case: a block without pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_pins ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 1 ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
