VERSION 5.8 ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - a NAND2xp33_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - b INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - spare_000_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 2000 0 ) N ;
    - spare_000_and2x2_0 AND2x2_ASAP7_75t_L + FIXED ( 3000 0 ) N ;
    - spare_000_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
