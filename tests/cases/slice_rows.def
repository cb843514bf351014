# A core of two rows of 40 sites and no placed cells, for the utilization test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
END DESIGN
