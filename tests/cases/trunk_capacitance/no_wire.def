VERSION 5.8 ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - clk ( PIN clk ) ( clk_trunk_1 A ) + USE CLOCK ;
    - clk_trunk_1_out ( clk_trunk_1 Y ) ( clk_trunk_2 A ) + USE CLOCK ;
END NETS
END DESIGN
