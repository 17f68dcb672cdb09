VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1225476 196020 ) ;
COMPONENTS 8 ;
    - u_port0 rxb_port + FIXED ( 12096 8100 ) N ;
    - u_port1 rxb_port + FIXED ( 163728 8100 ) N ;
    - u_port2 rxb_port + FIXED ( 315360 8100 ) N ;
    - u_port3 rxb_port + FIXED ( 468220 8100 ) N ;
    - u_port4 rxb_port + FIXED ( 618624 8100 ) N ;
    - u_port5 rxb_port + FIXED ( 770256 8100 ) N ;
    - u_port6 rxb_port + FIXED ( 921888 8100 ) N ;
    - u_port7 rxb_port + FIXED ( 1073520 8100 ) N ;
END COMPONENTS
END DESIGN
