VERSION 5.8 ;
DESIGN none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 90 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_logic INVx2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - out ( PIN out ) ( u_logic Y ) + USE SIGNAL ;
END NETS
END DESIGN
