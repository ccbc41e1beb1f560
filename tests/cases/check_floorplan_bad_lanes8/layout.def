VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guymon_dcr_lanes8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222912 139320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4048 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 136890 FS DO 4048 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_hist_a fakeregfile_64x64 + FIXED ( 60000 40000 ) N ;
    - u_core_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_core_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 80000 24 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 90000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 91000 24 ) N ;
    - thru_in_data[0] + NET thru_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 111456 139296 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 60000 68000 ) ( 68360 70000 ) ;
END BLOCKAGES
NETS 4 ;
    - clk ( PIN clk ) ( u_core_a CLK ) ( u_core_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_a SI ) + USE SIGNAL ;
    - chain_0_1 ( u_core_a QN ) ( u_core_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
