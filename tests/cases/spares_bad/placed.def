# ----------------------------------------------------------------------------
# placed.def : faulty spare cells that the floorplan check rejects
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bindweed_iqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 67360 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 64930 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_clocks.u_dfe_test_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_resampler0.u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - clkbuf_0 BUFx8_ASAP7_75t_SL + PLACED ( 9000 2160 ) N ;
    - spare_00_inv INVx1_ASAP7_75t_R + FIXED ( 20000 2160 ) N ;
    - spare_00_nand NAND2x1_ASAP7_75t_R + FIXED ( 20162 2160 ) N ;
    - spare_00_flop0 DFFHQNx1_ASAP7_75t_R + FIXED ( 20486 2160 ) N ;
    - spare_00_flop1 DFFHQNx1_ASAP7_75t_R + FIXED ( 21566 2160 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 22646 2160 ) N ;
    - spare_01_inv INVx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - spare_01_nand NAND2x1_ASAP7_75t_R + FIXED ( 40162 2160 ) N ;
    - spare_01_flop0 DFFHQNx1_ASAP7_75t_R + FIXED ( 40486 2160 ) N ;
    - spare_01_flop1 DFFHQNx1_ASAP7_75t_R + FIXED ( 41566 2160 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_R + FIXED ( 42646 2160 ) N ;
    - spare_02_tie TIELOx1_ASAP7_75t_R + FIXED ( 98000 33000 ) N ;
    - u_input.sample\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - dfe_clk + NET dfe_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 20012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 30012 ) N ;
    - lclk_hs + NET lclk_hs + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 104120 33680 ) N ;
END PINS
NETS 8 ;
    - dfe_clk ( PIN dfe_clk ) ( u_clocks.u_dfe_test_mux.u_mux A1 ) + USE SIGNAL ;
    - dfe_root ( u_clocks.u_dfe_test_mux.u_mux Y ) ( clkbuf_0 A ) ( u_resampler0.u_gate.u_icg CLK ) + USE CLOCK ;
    - dfe_leaf ( clkbuf_0 Y ) ( spare_00_flop0 CLK ) ( spare_00_flop1 CLK ) ( spare_01_flop1 CLK )
      ( u_input.sample\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - resampler_gated ( u_resampler0.u_gate.u_icg GCLK ) ( spare_01_flop0 CLK ) + USE CLOCK ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_inv A ) ( spare_00_nand A ) ( spare_00_nand B )
      ( spare_00_flop0 D ) ( spare_00_flop1 D ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_inv A ) ( spare_01_nand A ) ( spare_01_flop0 D )
      ( spare_01_flop1 D ) + USE SIGNAL ;
    - spare_01_nand_b ( spare_00_inv Y ) ( spare_01_nand B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input.sample\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
