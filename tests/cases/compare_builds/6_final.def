VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hht_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - b0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( r0 CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( r0 D ) + USE SIGNAL ;
    - q ( PIN q ) ( r0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
