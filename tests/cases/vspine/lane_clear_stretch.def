VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dqc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154440 99630 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2820 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1080 98280 N DO 2820 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2413 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1557 STEP 64 LAYER M7 ;
TRACKS X 60 DO 3217 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1557 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3218 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2076 STEP 48 LAYER M5 ;
TRACKS X 45 DO 4289 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2076 STEP 48 LAYER M4 ;
TRACKS X 9 DO 4290 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2768 STEP 36 LAYER M3 ;
TRACKS X 9 DO 4290 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 2768 STEP 36 LAYER M2 ;
TRACKS X 9 DO 4290 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2768 STEP 36 LAYER M1 ;
COMPONENTS 9 ;
    - u_invden.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) FN ;
    - u_weights.u_macro fakeram_256x128 + FIXED ( 25900 1104 ) FN ;
    - u_colbuf0.u_macro fakeram_256x64 + FIXED ( 136640 1104 ) N ;
    - u_colbuf1.u_macro fakeram_256x64 + FIXED ( 136640 43584 ) N ;
    - u_datapath datapath_stand_in + PLACED ( 42640 30000 ) N ;
    - u_accumulate.chain0_reg SDFHx1_ASAP7_75t_R + PLACED ( 120000 90180 ) N ;
    - u_accumulate.chain1_reg SDFHx1_ASAP7_75t_R + PLACED ( 121296 90180 ) N ;
    - u_accumulate.chain2_reg SDFHx1_ASAP7_75t_R + PLACED ( 122592 90180 ) N ;
    - u_accumulate.chain3_reg SDFHx1_ASAP7_75t_R + PLACED ( 123888 90180 ) N ;
END COMPONENTS
PINS 16 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M6 ( -76140 -144 ) ( 76140 144 ) + FIXED ( 77220 5544 ) N ;
    - load_data[0] + NET load_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 6416 ) N ;
    - load_data[1] + NET load_data[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 7696 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 38416 ) N ;
    - result_data[1] + NET result_data[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 59984 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 86412 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 87852 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 89616 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 89292 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 90896 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 91212 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 92176 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 93132 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 93456 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 154290 95052 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -150 -16 ) ( 150 16 ) + FIXED ( 154290 95376 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_accumulate.chain0_reg CLK ) ( u_accumulate.chain1_reg CLK ) ( u_accumulate.chain2_reg CLK ) ( u_accumulate.chain3_reg CLK ) ;
    - scan_en ( PIN scan_en ) ( u_accumulate.chain0_reg SE ) ( u_accumulate.chain1_reg SE ) ( u_accumulate.chain2_reg SE ) ( u_accumulate.chain3_reg SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_accumulate.chain0_reg SI ) ;
    - scan_out[0] ( u_accumulate.chain0_reg QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_accumulate.chain1_reg SI ) ;
    - scan_out[1] ( u_accumulate.chain1_reg QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_accumulate.chain2_reg SI ) ;
    - scan_out[2] ( u_accumulate.chain2_reg QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_accumulate.chain3_reg SI ) ;
    - scan_out[3] ( u_accumulate.chain3_reg QN ) ( PIN scan_out[3] ) ;
END NETS
END DESIGN
