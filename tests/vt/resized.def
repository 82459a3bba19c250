VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a NAND2x1_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 600 1200 ) ( 1100 * ) ;
END NETS
END DESIGN
