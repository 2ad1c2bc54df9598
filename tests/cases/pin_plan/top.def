VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bytom_rop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 8 ;
    - u_bank0 rop_bank + PLACED ( 5000 28000 ) N ;
    - u_bank1 rop_bank + PLACED ( 27000 28000 ) N ;
    - u_bank2 rop_bank + PLACED ( 49000 28000 ) N ;
    - u_bank3 rop_bank + PLACED ( 71000 28000 ) N ;
    - u_bank4 rop_bank + PLACED ( 5000 2000 ) FS ;
    - u_bank5 rop_bank + PLACED ( 27000 2000 ) FS ;
    - u_bank6 rop_bank + PLACED ( 49000 2000 ) FS ;
    - u_bank7 rop_bank + PLACED ( 71000 2000 ) FS ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 50000 49000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 50000 48000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -75 -12 ) ( 75 12 )
        + FIXED ( 75 25020 ) N ;
    - frag_data[0] + NET frag_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -75 -12 ) ( 75 12 )
        + FIXED ( 75 26004 ) N ;
    - frag_data[1] + NET frag_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -75 -12 ) ( 75 12 )
        + FIXED ( 75 26148 ) N ;
    - frag_data[2] + NET frag_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -75 -12 ) ( 75 12 )
        + FIXED ( 75 26292 ) N ;
    - wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -75 -12 ) ( 75 12 )
        + FIXED ( 99925 25020 ) N ;
    - tex_in_data[0] + NET tex_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -75 ) ( 16 75 )
        + FIXED ( 40016 75 ) N ;
    - tex_in_data[1] + NET tex_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -75 ) ( 16 75 )
        + FIXED ( 40144 75 ) N ;
    - tex_out_data[0] + NET tex_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -75 ) ( 16 75 )
        + FIXED ( 40016 49925 ) N ;
    - tex_out_data[1] + NET tex_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -75 ) ( 16 75 )
        + FIXED ( 40144 49925 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
