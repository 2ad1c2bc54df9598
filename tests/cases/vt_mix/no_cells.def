VERSION 5.8 ;
DESIGN no_cells ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 1 ;
    - d TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
