VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1225476 196020 ) ;
COMPONENTS 18 ;
    - u_port0 rxb_port + FIXED ( 12096 8100 ) N ;
    - u_port1 rxb_port + FIXED ( 163728 8100 ) N ;
    - u_port2 rxb_port + FIXED ( 315360 8100 ) N ;
    - u_port3 rxb_port + FIXED ( 466992 8100 ) N ;
    - u_port4 rxb_port + FIXED ( 618624 8100 ) N ;
    - u_port5 rxb_port + FIXED ( 770256 8100 ) N ;
    - u_port6 rxb_port + FIXED ( 921888 8100 ) N ;
    - u_port7 rxb_port + FIXED ( 1073520 8100 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 200016 100440 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 200340 100440 ) N ;
    - u_buf2 BUFx2_ASAP7_75t_R + PLACED ( 200664 100440 ) N ;
    - u_buf3 BUFx2_ASAP7_75t_R + PLACED ( 200988 100440 ) N ;
    - u_buf4 BUFx2_ASAP7_75t_R + PLACED ( 201312 100440 ) N ;
    - u_buf5 BUFx2_ASAP7_75t_R + PLACED ( 201636 100440 ) N ;
    - u_buf6 BUFx2_ASAP7_75t_R + PLACED ( 201960 100440 ) N ;
    - u_buf7 BUFx2_ASAP7_75t_R + PLACED ( 202284 100440 ) N ;
    - u_buf8 BUFx2_ASAP7_75t_R + PLACED ( 202608 100440 ) N ;
    - u_buf9 BUFx2_ASAP7_75t_R + PLACED ( 202932 100440 ) N ;
END COMPONENTS
END DESIGN
