# Two slices 20 um apart, a plain channel wider than the 12 um limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_20um ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245000 150000 ) ;
COMPONENTS 2 ;
    - u_slice0 ambr_slice + FIXED ( 12096 540 ) N ;
    - u_slice1 ambr_slice + FIXED ( 132752 540 ) N ;
END COMPONENTS
END DESIGN
