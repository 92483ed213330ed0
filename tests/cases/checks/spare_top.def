# A hand-written level with two spare clusters for spare_inventory.py: ten control
# registers within 4.7 um of a cluster, one other register far off, a stand-in
# block, revision cells that give 0x02, and a clk leaf and two pclk leaves
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 55 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1890 ) FS ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 2322 1080 ) N ;
    - spare_00_sdf0 SDFHx1_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
    - spare_00_icg ICGx1_ASAP7_75t_L + PLACED ( 3834 1080 ) N ;
    - spare_00_nand NAND2x1_ASAP7_75t_R + PLACED ( 4806 1080 ) N ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - spare_00_mux AO22x1_ASAP7_75t_R + PLACED ( 2322 1350 ) FS ;
    - spare_00_strong BUFx4_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - spare_01_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - spare_01_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 13122 1080 ) N ;
    - spare_01_sdf0 SDFHx1_ASAP7_75t_L + PLACED ( 13284 1080 ) N ;
    - spare_01_nor NOR2x1_ASAP7_75t_R + PLACED ( 14634 1080 ) N ;
    - spare_01_aoi AOI21x1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
    - spare_01_oai OAI21x1_ASAP7_75t_R + PLACED ( 13392 1350 ) FS ;
    - spare_01_xor XOR2x2_ASAP7_75t_R + PLACED ( 13824 1350 ) FS ;
    - spare_01_delay HB1xp67_ASAP7_75t_R + PLACED ( 14418 1350 ) FS ;
    - spare_01_buf BUFx2_ASAP7_75t_R + PLACED ( 14634 1350 ) FS ;
    - u_apb.apb_prdata\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - u_apb.apb_prdata\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - u_apb.apb_prdata\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - u_apb.apb_prdata\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - u_apb.apb_prdata\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1620 ) N ;
    - u_apb.apb_prdata\[5\] DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - u_apb.apb_prdata\[6\] DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1620 ) N ;
    - u_apb.apb_prdata\[7\] DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
    - u_control.gate ICGx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - u_apb.read_select INVx1_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
    - u_queue.entry\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 6642 2160 ) N ;
    - u_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 6804 2160 ) N ;
    - u_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 6966 2160 ) N ;
    - u_revision.g_bit\[4\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 7128 2160 ) N ;
    - u_revision.g_bit\[5\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 7290 2160 ) N ;
    - u_revision.g_bit\[6\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 7452 2160 ) N ;
    - u_revision.g_bit\[7\].u_high TIEHIx1_ASAP7_75t_R + PLACED ( 7614 2160 ) N ;
    - u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - u_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 6642 2430 ) FS ;
    - u_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 6804 2430 ) FS ;
    - u_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 6966 2430 ) FS ;
    - u_revision.g_bit\[4\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 7128 2430 ) FS ;
    - u_revision.g_bit\[5\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 7290 2430 ) FS ;
    - u_revision.g_bit\[6\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 7452 2430 ) FS ;
    - u_revision.g_bit\[7\].u_low TIELOx1_ASAP7_75t_R + PLACED ( 7614 2430 ) FS ;
    - u_block spare_block + FIXED ( 22680 2160 ) N ;
    - u_other.count DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 2700 ) N ;
    - u_pclk_leaf0 BUFx4_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - u_pclk_leaf1 BUFx4_ASAP7_75t_R + PLACED ( 14040 2700 ) N ;
    - u_clk_leaf0 BUFx4_ASAP7_75t_R + PLACED ( 8640 2970 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -60 -12 ) ( 60 12 )
      + PLACED ( 60 3105 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -60 -12 ) ( 60 12 )
      + PLACED ( 60 2835 ) N ;
END PINS
NETS 17 ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_sdf0 D ) ( spare_00_sdf0 SE ) ( spare_00_sdf0 SI )
      ( spare_00_sdf0 CLK ) ( spare_00_icg ENA ) ( spare_00_icg SE ) ( spare_00_icg CLK ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tie_high H ) ( spare_00_nand A ) ( spare_00_nand B ) ( spare_00_inv0 A )
      ( spare_00_mux A1 ) ( spare_00_mux A2 ) ( spare_00_mux B1 ) ( spare_00_mux B2 ) ( spare_00_strong A ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie_low L ) ( spare_01_sdf0 D ) ( spare_01_sdf0 SE ) ( spare_01_sdf0 SI )
      ( spare_01_sdf0 CLK ) + USE SIGNAL ;
    - spare_01_high ( spare_01_tie_high H ) ( spare_01_nor A ) ( spare_01_nor B ) ( spare_01_aoi A1 )
      ( spare_01_aoi A2 ) ( spare_01_aoi B ) ( spare_01_oai A1 ) ( spare_01_oai A2 ) ( spare_01_oai B )
      ( spare_01_xor A ) ( spare_01_xor B ) ( spare_01_delay A ) ( spare_01_buf A ) + USE SIGNAL ;
    - u_revision.revision\[0\] ( u_revision.g_bit\[0\].u_low L ) ( u_apb.apb_prdata\[0\] D ) + USE SIGNAL ;
    - u_revision.revision\[1\] ( u_revision.g_bit\[1\].u_high H ) ( u_apb.apb_prdata\[1\] D ) + USE SIGNAL ;
    - u_revision.revision\[2\] ( u_revision.g_bit\[2\].u_low L ) ( u_apb.apb_prdata\[2\] D ) + USE SIGNAL ;
    - u_revision.revision\[3\] ( u_revision.g_bit\[3\].u_low L ) ( u_apb.apb_prdata\[3\] D ) + USE SIGNAL ;
    - u_revision.revision\[4\] ( u_revision.g_bit\[4\].u_low L ) ( u_apb.apb_prdata\[4\] D ) + USE SIGNAL ;
    - u_revision.revision\[5\] ( u_revision.g_bit\[5\].u_low L ) ( u_apb.apb_prdata\[5\] D ) + USE SIGNAL ;
    - u_revision.revision\[6\] ( u_revision.g_bit\[6\].u_low L ) ( u_apb.apb_prdata\[6\] D ) + USE SIGNAL ;
    - u_revision.revision\[7\] ( u_revision.g_bit\[7\].u_low L ) ( u_apb.apb_prdata\[7\] D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clk_leaf0 A ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_pclk_leaf0 A ) ( u_pclk_leaf1 A ) + USE CLOCK ;
    - clk_leaf_0 ( u_clk_leaf0 Y ) ( u_control.gate CLK ) ( u_queue.entry\[3\] CLK ) ( u_other.count CLK ) + USE CLOCK ;
    - pclk_leaf_0 ( u_pclk_leaf0 Y ) ( u_apb.apb_prdata\[0\] CLK ) ( u_apb.apb_prdata\[1\] CLK )
      ( u_apb.apb_prdata\[2\] CLK ) ( u_apb.apb_prdata\[3\] CLK ) + USE CLOCK ;
    - pclk_leaf_1 ( u_pclk_leaf1 Y ) ( u_apb.apb_prdata\[4\] CLK ) ( u_apb.apb_prdata\[5\] CLK )
      ( u_apb.apb_prdata\[6\] CLK ) ( u_apb.apb_prdata\[7\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
