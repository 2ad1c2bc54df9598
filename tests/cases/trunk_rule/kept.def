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
      + ROUTED M6 ( 0 1024 ) ( 40000 * ) VIA67
      NEW M7 ( 40000 1024 ) ( * 11008 ) ;
    - data_0 ( a Y ) ( b A )
      + ROUTED M6 ( 0 1216 ) ( 30000 * ) ;
    - data_1 ( c Y ) ( d A )
      + ROUTED M6 ( 0 832 ) ( 30000 * ) ;
END NETS
END DESIGN
