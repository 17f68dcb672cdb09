VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 8640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 280 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
END COMPONENTS
END DESIGN
