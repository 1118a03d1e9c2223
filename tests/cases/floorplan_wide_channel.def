VERSION 5.8 ;
DESIGN sumatra_l2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 576774 577530 ) ;

COMPONENTS 8 ;
    - u_slice0 l2_slice + FIXED ( 15024 20160 ) N ;
    - u_slice1 l2_slice + FIXED ( 15024 159552 ) N ;
    - u_slice2 l2_slice + FIXED ( 15024 298944 ) N ;
    - u_slice3 l2_slice + FIXED ( 15024 440144 ) N ;
    - u_slice4 l2_slice + FIXED ( 281856 438144 ) N ;
    - u_slice5 l2_slice + FIXED ( 281856 298944 ) N ;
    - u_slice6 l2_slice + FIXED ( 281856 159552 ) N ;
    - u_slice7 l2_slice + FIXED ( 281856 20160 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
END PINS

END DESIGN
