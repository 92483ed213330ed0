VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dqc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 364980 442530 ) ;
ROW ROW_0 asap7sc7p5t 4050 4050 N DO 6608 BY 1 STEP 54 0 ;
ROW ROW_1608 asap7sc7p5t 4050 438210 N DO 6608 BY 1 STEP 54 0 ;
TRACKS X 16 DO 5703 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 6915 STEP 64 LAYER M7 ;
TRACKS X 60 DO 7603 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 6915 STEP 64 LAYER M6 ;
TRACKS X 12 DO 7604 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 9220 STEP 48 LAYER M5 ;
TRACKS X 45 DO 10138 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 9220 STEP 48 LAYER M4 ;
TRACKS X 9 DO 10139 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 12293 STEP 36 LAYER M3 ;
TRACKS X 9 DO 10139 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 12293 STEP 36 LAYER M2 ;
TRACKS X 9 DO 10139 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 12293 STEP 36 LAYER M1 ;
COMPONENTS 13 ;
    - u_lane0 dqc_lane + FIXED ( 4050 4032 ) N ;
    - u_lane1 dqc_lane + FIXED ( 4050 115584 ) N ;
    - u_lane2 dqc_lane + FIXED ( 4050 227136 ) N ;
    - u_lane3 dqc_lane + FIXED ( 4050 338688 ) N ;
    - u_lane4 dqc_lane + FIXED ( 206490 4032 ) FN ;
    - u_lane5 dqc_lane + FIXED ( 206490 115584 ) FN ;
    - u_lane6 dqc_lane + FIXED ( 206490 227136 ) FN ;
    - u_lane7 dqc_lane + FIXED ( 206490 338688 ) FN ;
    - u_chain32_reg SDFHx1_ASAP7_75t_R + PLACED ( 170000 230040 ) N ;
    - u_chain33_reg SDFHx1_ASAP7_75t_R + PLACED ( 180000 230040 ) N ;
    - u_apb_chain_reg SDFHx1_ASAP7_75t_R + PLACED ( 160000 220050 ) N ;
    - u_clock_root BUFx2_ASAP7_75t_R + PLACED ( 178000 221130 ) N ;
    - u_spare_buf BUFx2_ASAP7_75t_R + PLACED ( 180000 290130 ) N ;
END COMPONENTS
PINS 82 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 221200 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 216012 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 217616 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 218892 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 220176 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 222732 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 150 224016 ) N ;
    - load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 163212 150 ) N ;
    - load_data[0] + NET load_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 164172 150 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 200172 442380 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 200652 442380 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 104652 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 104796 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 104940 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105084 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105228 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105372 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105516 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105660 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105804 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 105948 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106092 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106236 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106380 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106524 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106668 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106812 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 106956 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107100 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107244 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107388 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107532 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107676 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107820 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 107964 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108108 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108252 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108396 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108540 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108684 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108828 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 108972 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 109116 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216204 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216348 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216492 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216636 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216780 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 216924 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217068 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217212 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217356 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217500 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217644 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217788 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 217932 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218076 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218220 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218364 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218508 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218652 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218796 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 218940 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 219084 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 219228 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 219372 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 327756 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 327900 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328044 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328188 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328332 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328476 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328620 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328764 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 328908 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329052 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329196 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329340 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329484 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329628 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329772 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 364830 329916 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M2 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M3 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M4 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M5 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M6 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - LAYER M7 RECT ( 167490 280000 ) ( 197490 310000 ) ;
    - PLACEMENT RECT ( 167490 280000 ) ( 197490 310000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 160000 4050 ) ( 160000 438480 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 288 + SHAPE STRIPE ( 202700 4050 ) ( 202700 438480 ) ;
END SPECIALNETS
NETS 76 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) ;
    - scan_out[0] ( u_lane0 scan_out[0] ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane0 scan_in[1] ) ;
    - scan_out[1] ( u_lane0 scan_out[1] ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane0 scan_in[2] ) ;
    - scan_out[2] ( u_lane0 scan_out[2] ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lane0 scan_in[3] ) ;
    - scan_out[3] ( u_lane0 scan_out[3] ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_lane1 scan_in[0] ) ;
    - scan_out[4] ( u_lane1 scan_out[0] ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_lane1 scan_in[1] ) ;
    - scan_out[5] ( u_lane1 scan_out[1] ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_lane1 scan_in[2] ) ;
    - scan_out[6] ( u_lane1 scan_out[2] ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_lane1 scan_in[3] ) ;
    - scan_out[7] ( u_lane1 scan_out[3] ) ( PIN scan_out[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_lane2 scan_in[0] ) ;
    - scan_out[8] ( u_lane2 scan_out[0] ) ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_lane2 scan_in[1] ) ;
    - scan_out[9] ( u_lane2 scan_out[1] ) ( PIN scan_out[9] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_lane2 scan_in[2] ) ;
    - scan_out[10] ( u_lane2 scan_out[2] ) ( PIN scan_out[10] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_lane2 scan_in[3] ) ;
    - scan_out[11] ( u_lane2 scan_out[3] ) ( PIN scan_out[11] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_lane3 scan_in[0] ) ;
    - scan_out[12] ( u_lane3 scan_out[0] ) ( PIN scan_out[12] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_lane3 scan_in[1] ) ;
    - scan_out[13] ( u_lane3 scan_out[1] ) ( PIN scan_out[13] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_lane3 scan_in[2] ) ;
    - scan_out[14] ( u_lane3 scan_out[2] ) ( PIN scan_out[14] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_lane3 scan_in[3] ) ;
    - scan_out[15] ( u_lane3 scan_out[3] ) ( PIN scan_out[15] ) ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_lane4 scan_in[0] ) ;
    - scan_out[16] ( u_lane4 scan_out[0] ) ( PIN scan_out[16] ) ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_lane4 scan_in[1] ) ;
    - scan_out[17] ( u_lane4 scan_out[1] ) ( PIN scan_out[17] ) ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_lane4 scan_in[2] ) ;
    - scan_out[18] ( u_lane4 scan_out[2] ) ( PIN scan_out[18] ) ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_lane4 scan_in[3] ) ;
    - scan_out[19] ( u_lane4 scan_out[3] ) ( PIN scan_out[19] ) ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_lane5 scan_in[0] ) ;
    - scan_out[20] ( u_lane5 scan_out[0] ) ( PIN scan_out[20] ) ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_lane5 scan_in[1] ) ;
    - scan_out[21] ( u_lane5 scan_out[1] ) ( PIN scan_out[21] ) ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_lane5 scan_in[2] ) ;
    - scan_out[22] ( u_lane5 scan_out[2] ) ( PIN scan_out[22] ) ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_lane5 scan_in[3] ) ;
    - scan_out[23] ( u_lane5 scan_out[3] ) ( PIN scan_out[23] ) ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_lane6 scan_in[0] ) ;
    - scan_out[24] ( u_lane6 scan_out[0] ) ( PIN scan_out[24] ) ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_lane6 scan_in[1] ) ;
    - scan_out[25] ( u_lane6 scan_out[1] ) ( PIN scan_out[25] ) ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_lane6 scan_in[2] ) ;
    - scan_out[26] ( u_lane6 scan_out[2] ) ( PIN scan_out[26] ) ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_lane6 scan_in[3] ) ;
    - scan_out[27] ( u_lane6 scan_out[3] ) ( PIN scan_out[27] ) ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_lane7 scan_in[0] ) ;
    - scan_out[28] ( u_lane7 scan_out[0] ) ( PIN scan_out[28] ) ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_lane7 scan_in[1] ) ;
    - scan_out[29] ( u_lane7 scan_out[1] ) ( PIN scan_out[29] ) ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_lane7 scan_in[2] ) ;
    - scan_out[30] ( u_lane7 scan_out[2] ) ( PIN scan_out[30] ) ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_lane7 scan_in[3] ) ;
    - scan_out[31] ( u_lane7 scan_out[3] ) ( PIN scan_out[31] ) ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_chain32_reg SI ) ;
    - scan_out[32] ( u_chain32_reg QN ) ( PIN scan_out[32] ) ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_chain33_reg SI ) ;
    - scan_out[33] ( u_chain33_reg QN ) ( PIN scan_out[33] ) ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_apb_chain_reg SI ) ;
    - scan_out[34] ( u_apb_chain_reg QN ) ( PIN scan_out[34] ) ;
    - clk ( PIN clk ) ( u_clock_root A ) + USE SIGNAL
      + ROUTED M6 32 ( 150 221200 ) ( 178200 221200 ) ;
    - clk_root ( u_clock_root Y ) ( u_chain32_reg CLK ) ( u_chain33_reg CLK ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) ( u_lane4 clk ) ( u_lane5 clk ) ( u_lane6 clk ) ( u_lane7 clk ) ;
    - pclk ( PIN pclk ) ( u_apb_chain_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( u_chain32_reg SE ) ( u_chain33_reg SE ) ( u_apb_chain_reg SE ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_lane2 scan_en ) ( u_lane3 scan_en ) ( u_lane4 scan_en ) ( u_lane5 scan_en ) ( u_lane6 scan_en ) ( u_lane7 scan_en ) ;
    - load_valid ( PIN load_valid ) ( u_spare_buf A ) + USE SIGNAL
      + ROUTED M5 24 ( 163212 150 ) ( 163212 320000 ) ;
    - spare_out ( u_spare_buf Y ) + USE SIGNAL
      + ROUTED M1 18 ( 180300 320200 ) ( 180300 321000 ) ;
END NETS
END DESIGN
