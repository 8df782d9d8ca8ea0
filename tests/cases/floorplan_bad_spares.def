# A tile floorplan whose spares break the spare rules on purpose: the
# spare clock gate's enable is on a constant, group 00 has an inverter
# input left open, group 02 lacks its delay cell, and a flop stands far
# from the one complete group.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117936 86940 ) ;
ROW ROW_0 asap7sc7p5t 1080 40500 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 80190 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 37 ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + FIXED ( 20000 40500 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_L + FIXED ( 21350 40500 ) N ;
    - spare_00_inv1 INVx1_ASAP7_75t_L + FIXED ( 21512 40500 ) N ;
    - spare_00_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 21674 40500 ) N ;
    - spare_00_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 21890 40500 ) N ;
    - spare_00_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 22106 40500 ) N ;
    - spare_00_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 22322 40500 ) N ;
    - spare_00_select AO22x1_ASAP7_75t_L + FIXED ( 22538 40500 ) N ;
    - spare_00_buffer BUFx2_ASAP7_75t_L + FIXED ( 23024 40500 ) N ;
    - spare_00_delay HB1xp67_ASAP7_75t_L + FIXED ( 23294 40500 ) N ;
    - spare_00_one TIEHIx1_ASAP7_75t_L + FIXED ( 23510 40500 ) N ;
    - spare_00_zero TIELOx1_ASAP7_75t_L + FIXED ( 23672 40500 ) N ;
    - spare_01_flop SDFHx1_ASAP7_75t_L + FIXED ( 60000 40500 ) N ;
    - spare_01_inv0 INVx1_ASAP7_75t_L + FIXED ( 61350 40500 ) N ;
    - spare_01_inv1 INVx1_ASAP7_75t_L + FIXED ( 61512 40500 ) N ;
    - spare_01_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 61674 40500 ) N ;
    - spare_01_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 61890 40500 ) N ;
    - spare_01_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 62106 40500 ) N ;
    - spare_01_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 62322 40500 ) N ;
    - spare_01_select AO22x1_ASAP7_75t_L + FIXED ( 62538 40500 ) N ;
    - spare_01_buffer BUFx2_ASAP7_75t_L + FIXED ( 63024 40500 ) N ;
    - spare_01_delay HB1xp67_ASAP7_75t_L + FIXED ( 63294 40500 ) N ;
    - spare_01_one TIEHIx1_ASAP7_75t_L + FIXED ( 63510 40500 ) N ;
    - spare_01_zero TIELOx1_ASAP7_75t_L + FIXED ( 63672 40500 ) N ;
    - spare_gate_0 ICGx1_ASAP7_75t_L + FIXED ( 63834 40500 ) N ;
    - spare_02_flop SDFHx1_ASAP7_75t_L + FIXED ( 20000 80190 ) N ;
    - spare_02_inv0 INVx1_ASAP7_75t_L + FIXED ( 21350 80190 ) N ;
    - spare_02_inv1 INVx1_ASAP7_75t_L + FIXED ( 21512 80190 ) N ;
    - spare_02_nand0 NAND2xp5_ASAP7_75t_L + FIXED ( 21674 80190 ) N ;
    - spare_02_nand1 NAND2xp5_ASAP7_75t_L + FIXED ( 21890 80190 ) N ;
    - spare_02_nor0 NOR2xp33_ASAP7_75t_L + FIXED ( 22106 80190 ) N ;
    - spare_02_nor1 NOR2xp33_ASAP7_75t_L + FIXED ( 22322 80190 ) N ;
    - spare_02_select AO22x1_ASAP7_75t_L + FIXED ( 22538 80190 ) N ;
    - spare_02_buffer BUFx2_ASAP7_75t_L + FIXED ( 23024 80190 ) N ;
    - spare_02_one TIEHIx1_ASAP7_75t_L + FIXED ( 23294 80190 ) N ;
    - spare_02_zero TIELOx1_ASAP7_75t_L + FIXED ( 23456 80190 ) N ;
    - far_flop SDFHx1_ASAP7_75t_L + PLACED ( 110000 80190 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 69468 86898 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70020 86898 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 72000 86898 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73008 86898 ) N ;
END PINS
NETS 14 ;
    - spare_00_low ( spare_00_zero L ) ( spare_00_inv0 A ) ( spare_00_nand0 A ) ( spare_00_nand0 B ) ( spare_00_nand1 A ) ( spare_00_nand1 B ) ( spare_00_nor0 A ) ( spare_00_nor0 B ) ( spare_00_nor1 A ) ( spare_00_nor1 B ) ( spare_00_select A1 ) ( spare_00_select A2 ) ( spare_00_select B1 ) ( spare_00_select B2 ) ( spare_00_buffer A ) ( spare_00_delay A ) + USE SIGNAL ;
    - spare_00_high ( spare_00_one H ) ( spare_00_flop D ) + USE SIGNAL ;
    - spare_clock_0 ( spare_00_flop CLK ) ( spare_01_flop CLK ) ( spare_02_flop CLK ) ( spare_gate_0 GCLK ) + USE SIGNAL ;
    - spare_00_state ( spare_00_flop QN ) ( spare_01_flop SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_flop SE ) ( spare_01_flop SE ) ( spare_02_flop SE ) ( spare_gate_0 SE ) ( far_flop SE ) + USE SIGNAL ;
    - spare_01_low ( spare_01_zero L ) ( spare_01_inv0 A ) ( spare_01_inv1 A ) ( spare_01_nand0 A ) ( spare_01_nand0 B ) ( spare_01_nand1 A ) ( spare_01_nand1 B ) ( spare_01_nor0 A ) ( spare_01_nor0 B ) ( spare_01_nor1 A ) ( spare_01_nor1 B ) ( spare_01_select A1 ) ( spare_01_select A2 ) ( spare_01_select B1 ) ( spare_01_select B2 ) ( spare_01_buffer A ) ( spare_01_delay A ) ( spare_gate_0 ENA ) + USE SIGNAL ;
    - spare_01_high ( spare_01_one H ) ( spare_01_flop D ) + USE SIGNAL ;
    - spare_01_state ( spare_01_flop QN ) ( spare_02_flop SI ) + USE SIGNAL ;
    - spare_02_low ( spare_02_zero L ) ( spare_02_inv0 A ) ( spare_02_inv1 A ) ( spare_02_nand0 A ) ( spare_02_nand0 B ) ( spare_02_nand1 A ) ( spare_02_nand1 B ) ( spare_02_nor0 A ) ( spare_02_nor0 B ) ( spare_02_nor1 A ) ( spare_02_nor1 B ) ( spare_02_select A1 ) ( spare_02_select A2 ) ( spare_02_select B1 ) ( spare_02_select B2 ) ( spare_02_buffer A ) + USE SIGNAL ;
    - spare_02_high ( spare_02_one H ) ( spare_02_flop D ) + USE SIGNAL ;
    - spare_02_state ( spare_02_flop QN ) ( far_flop SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_gate_0 CLK ) ( far_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( far_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
