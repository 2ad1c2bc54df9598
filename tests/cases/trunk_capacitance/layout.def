VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - clk ( PIN clk ) ( clk_trunk_1 A ) + USE CLOCK
      + ROUTED M6 ( 0 1000 ) ( 40000 * )
      NEW M7 ( 40000 1000 ) ( * 11000 ) ;
    - clk_trunk_1_out ( clk_trunk_1 Y ) ( clk_trunk_2 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 TAPER ( 40000 11000 ) ( 90000 * ) ;
    - data_0 ( a Y ) ( b A )
      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;
END NETS
END DESIGN
