VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 2 ;
    - u1 sg13g2_inv_1 + PLACED ( 30240 3780 ) N ;
    - u9 sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
