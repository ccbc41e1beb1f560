VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guymon_dcr_lanes8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 32 ;
    - u_ram fakeram7_64x25 + FIXED ( 4000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 12960 ) N ;
    - u_core_a SDFHx1_ASAP7_75t_L + PLACED ( 19980 12960 ) N ;
    - u_core_b SDFHx1_ASAP7_75t_L + PLACED ( 21330 12960 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 22680 12960 ) N ;
    - u_tap.ir_q\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 19980 13230 ) FS ;
    - u_core_ctrl.u_reset_sync.stage1_q DFFASRHQNx1_ASAP7_75t_L + PLACED ( 21060 13230 ) FS ;
    - u_metal_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 19980 14040 ) N ;
    - u_metal_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 20142 14040 ) N ;
    - u_metal_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 20304 14040 ) N ;
    - u_metal_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 20466 14040 ) N ;
    - u_metal_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 20952 14040 ) N ;
    - u_metal_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 21114 14040 ) N ;
    - u_regs.version_buf\[0\] INVx1_ASAP7_75t_L + PLACED ( 21600 14040 ) N ;
    - u_regs.version_buf\[1\] INVx1_ASAP7_75t_L + PLACED ( 21762 14040 ) N ;
    - u_regs.version_buf\[2\] INVx1_ASAP7_75t_L + PLACED ( 21924 14040 ) N ;
    - u_regs.version_buf\[3\] INVx1_ASAP7_75t_L + PLACED ( 22086 14040 ) N ;
    - spare_c00_inv2_0 INVx2_ASAP7_75t_L + FIXED ( 22680 13500 ) N ;
    - spare_c00_inv2_1 INVx2_ASAP7_75t_L + FIXED ( 22896 13500 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 23112 13500 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 23436 13500 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 23760 13500 ) N ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 24084 13500 ) N ;
    - spare_c00_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 24408 13500 ) N ;
    - spare_c00_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 24948 13500 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 25488 13500 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 25650 13500 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 22680 13770 ) FS ;
    - spare_c00_buf4 BUFx4f_ASAP7_75t_L + FIXED ( 23328 13770 ) FS ;
    - spare_c00_delay HB1xp67_ASAP7_75t_L + FIXED ( 23760 13770 ) FS ;
    - spare_c00_sdff SDFHx1_ASAP7_75t_L + FIXED ( 23976 13770 ) FS ;
    - spare_c00_dffasr DFFASRHQNx1_ASAP7_75t_L + FIXED ( 25326 13770 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 20000 24 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 21000 24 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 22000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 23000 24 ) N ;
    - thru_in_data[0] + NET thru_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + FIXED ( 24000 29976 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 4000 18000 ) ( 17110 20000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED M1 18 ( 2160 2160 ) ( 45360 * ) NEW M9 1000 ( 24000 2160 ) ( * 27810 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M1 18 ( 2160 2430 ) ( 45360 * ) NEW M9 1000 ( 26000 2160 ) ( * 27810 ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_core_a CLK ) ( u_core_b CLK ) ( u_core_ctrl.u_reset_sync.stage1_q CLK ) + USE SIGNAL ;
    - tck ( PIN tck ) ( u_tap.ir_q\[0\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_a SI ) + USE SIGNAL ;
    - chain_0_1 ( u_core_a QN ) ( u_core_b SI ) + USE SIGNAL ;
    - chain_0_2 ( u_core_b QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - thru_in_data[0] ( PIN thru_in_data[0] ) + USE SIGNAL ;
    - u_metal_revision.revision\[0\] ( u_metal_revision.g_bit\[0\].u_low L ) ( u_regs.version_buf\[0\] A ) + USE SIGNAL ;
    - u_metal_revision.revision\[1\] ( u_metal_revision.g_bit\[1\].u_high H ) ( u_regs.version_buf\[1\] A ) + USE SIGNAL ;
    - u_metal_revision.revision\[3\] ( u_metal_revision.g_bit\[3\].u_low L ) ( u_regs.version_buf\[3\] A ) + USE SIGNAL ;
    - spare_c00_high ( spare_c00_tiehi H ) ( spare_c00_dffasr RESETN ) ( spare_c00_dffasr SETN ) + USE SIGNAL ;
    - spare_c00_low ( spare_c00_tielo L ) ( spare_c00_inv2_0 A ) ( spare_c00_inv2_1 A )
      ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B )
      ( spare_c00_aoi22 A1 ) ( spare_c00_aoi22 A2 ) ( spare_c00_aoi22 B1 ) ( spare_c00_aoi22 B2 )
      ( spare_c00_oai22 A1 ) ( spare_c00_oai22 A2 ) ( spare_c00_oai22 B1 ) ( spare_c00_oai22 B2 )
      ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_buf4 A ) ( spare_c00_delay A )
      ( spare_c00_sdff CLK ) ( spare_c00_sdff D ) ( spare_c00_sdff SE ) ( spare_c00_sdff SI )
      ( spare_c00_dffasr CLK ) ( spare_c00_dffasr D ) + USE SIGNAL ;
END NETS
END DESIGN
