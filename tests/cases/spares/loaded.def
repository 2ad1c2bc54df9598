VERSION 5.8 ;
DESIGN loaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 90 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - spare_000_tiehix1_0 TIEHIx1_ASAP7_75t_L + FIXED ( 1000 270 ) N ;
    - spare_000_tielox1_0 TIELOx1_ASAP7_75t_L + FIXED ( 1162 270 ) N ;
    - spare_000_invx2_0 INVx2_ASAP7_75t_L + FIXED ( 1324 270 ) N ;
    - spare_000_and2x2_0 AND2x2_ASAP7_75t_L + FIXED ( 1540 270 ) N ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - spare_000_hi ( spare_000_tiehix1_0 H ) ( spare_000_and2x2_0 A ) ( spare_000_and2x2_0 B ) + USE SIGNAL ;
    - spare_000_lo ( spare_000_tielox1_0 L ) ( spare_000_invx2_0 A ) + USE SIGNAL ;
    - out ( PIN out ) ( u_logic Y ) + USE SIGNAL ;
    - fix ( spare_000_invx2_0 Y ) ( u_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
