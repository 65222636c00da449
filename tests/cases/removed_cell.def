# placed cells with one that the yield-approved subset removes (sg13g2_and4_1) between fill and an antenna diode
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN removed_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
COMPONENTS 4 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 0 ) N ;
    - u_gate sg13g2_and4_1 + PLACED ( 960 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp
      + PLACED ( 5760 0 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 7680 0 ) N ;
END COMPONENTS
END DESIGN
