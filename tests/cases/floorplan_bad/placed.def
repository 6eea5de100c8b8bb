# ----------------------------------------------------------------------------
# placed.def : faulty placement that the floorplan check rejects
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bindweed_iqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 64000 ) ;
ROW ROW_0 asap7sc7p5t 2160 40000 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 61570 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_fifo0.u_memory.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) W ;
    - u_fifo1.u_memory.u_macro fakeregfile_128x64 + FIXED ( 46000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 40000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 61570 ) FS ;
    - u_clocks.u_dfe_test_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - u_clocks.u_link_test_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - u_input.sample\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - u_framer.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - fe_c0_i[0] + NET fe_c0_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 30012 63800 ) N ;
    - phy_clk + NET phy_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 20012 63800 ) N ;
    - lclk_hs + NET lclk_hs + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 30012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 20012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 10012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 8012 ) N ;
END PINS
NETS 6 ;
    - dfe_root ( u_clocks.u_dfe_test_mux.u_mux Y ) ( u_input.sample\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - link_root ( u_clocks.u_link_test_mux.u_mux Y ) ( u_framer.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input.sample\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - sample_q ( u_input.sample\[0\]$_DFF_P_ QN ) ( u_framer.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_framer.state\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_input.sample\[0\]$_DFF_P_ SE ) ( u_framer.state\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
