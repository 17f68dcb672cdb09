VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139860 69930 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 3132 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_inv3 INVx1_ASAP7_75t_SL + PLACED ( 1674 1080 ) N ;
    - u_inv4 INVx1_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - u_inv5 INVx1_ASAP7_75t_L + PLACED ( 1998 1080 ) N ;
    - u_inv6 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
