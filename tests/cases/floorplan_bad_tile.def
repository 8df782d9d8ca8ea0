# A tile floorplan that breaks the floorplan targets on purpose: the key
# SRAM turns its pins away from the logic, the value SRAM stands 12 um
# behind it, a cell sits in the metadata SRAM's keep-out, one port is on
# the south edge and one on M7, one scan chain spans two clocks, and the
# core holds far too few cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117936 86940 ) ;
ROW ROW_0 asap7sc7p5t 54000 1350 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 54000 1620 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_value_sram.u_macro fakeram_256x128 + FIXED ( 1296 1488 ) FN ;
    - u_key_sram.u_macro fakeram_256x128 + FIXED ( 30024 1488 ) N ;
    - u_meta_sram.u_macro fakeram_256x64 + FIXED ( 99792 22512 ) N ;
    - stray INVx1_ASAP7_75t_L + PLACED ( 98820 40500 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 60000 1350 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 61000 1350 ) FS ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 62000 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69468 86898 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70020 42 ) S ;
    - req_credit + NET req_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 71040 86898 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72000 86898 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73008 86898 ) N ;
    - test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 74016 86898 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) + USE SIGNAL ;
    - test_clk ( PIN test_clk ) ( gate CLK ) + USE SIGNAL ;
    - gated ( gate GCLK ) ( second CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - link ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
