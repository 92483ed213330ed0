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
    - u_spare_buf BUFx2_ASAP7_75t_R + PLACED ( 180000 320130 ) N ;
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
