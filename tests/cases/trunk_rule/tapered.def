VERSION 5.8 ;
DESIGN trunk_rule_case ;
UNITS DISTANCE MICRONS 1000 ;
NONDEFAULTRULES 1 ;
    - clk_trunk
      + LAYER M6 WIDTH 32 SPACING 160
      + LAYER M7 WIDTH 32 SPACING 160 ;
END NONDEFAULTRULES
NETS 3 ;
    - clk ( PIN clk ) ( clk_trunk_1 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 0 1024 ) ( 40000 * )
      NEW M6 TAPER ( 40000 1024 ) ( 50000 * ) ;
    - clk_trunk_1_out ( clk_trunk_1 Y ) ( clk_trunk_2 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 0 5120 ) ( 40000 * ) ;
    - data_0 ( a Y ) ( b A )
      + ROUTED M6 ( 10000 5184 ) ( 30000 * ) ;
END NETS
END DESIGN
