# the slice reduced to its macros and one scan flop a chain, with way 0 turned to R180 (S)
# scripts/check_floorplan.py l2_slice on this file must fail on the data macro pairs alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219780 109890 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 4030 BY 403 STEP 54 270 ;
COMPONENTS 17 ;
    - u_tag_lookup.u_tag_ram.u_macro fakeram7_64x256 + FIXED ( 1080 62370 ) FN ;
    - u_data_array.g_way\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 37570 25110 ) S ;
    - u_data_array.g_way\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 57530 25110 ) N ;
    - u_data_array.g_way\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 74250 25110 ) FN ;
    - u_data_array.g_way\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 94210 25110 ) N ;
    - u_data_array.g_way\[4\].u_ram.u_macro fakeram_256x128 + FIXED ( 110930 25110 ) FN ;
    - u_data_array.g_way\[5\].u_ram.u_macro fakeram_256x128 + FIXED ( 130890 25110 ) N ;
    - u_data_array.g_way\[6\].u_ram.u_macro fakeram_256x128 + FIXED ( 147610 25110 ) FN ;
    - u_data_array.g_way\[7\].u_ram.u_macro fakeram_256x128 + FIXED ( 167570 25110 ) N ;
    - u_chain0_reg SDFHx1_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
    - u_chain1_reg SDFHx1_ASAP7_75t_R + PLACED ( 26480 3240 ) N ;
    - u_chain2_reg SDFHx1_ASAP7_75t_R + PLACED ( 46480 3240 ) N ;
    - u_chain3_reg SDFHx1_ASAP7_75t_R + PLACED ( 66480 3240 ) N ;
    - u_chain4_reg SDFHx1_ASAP7_75t_R + PLACED ( 86480 3240 ) N ;
    - u_chain5_reg SDFHx1_ASAP7_75t_R + PLACED ( 106480 3240 ) N ;
    - u_chain6_reg SDFHx1_ASAP7_75t_R + PLACED ( 126480 3240 ) N ;
    - u_chain7_reg SDFHx1_ASAP7_75t_R + PLACED ( 146480 3240 ) N ;
END COMPONENTS
PINS 19 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 0 20540 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 219780 20540 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 109890 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 5080 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 9080 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 25080 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 29080 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 45080 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 49080 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 65080 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 69080 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 85080 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 89080 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 105080 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 109080 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 125080 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 129080 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 145080 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 149080 0 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 1080 61290 ) ( 35410 109350 ) ;
    - PLACEMENT RECT ( 36490 24030 ) ( 55370 109350 ) ;
    - PLACEMENT RECT ( 56450 24030 ) ( 75330 109350 ) ;
    - PLACEMENT RECT ( 73170 24030 ) ( 92050 109350 ) ;
    - PLACEMENT RECT ( 93130 24030 ) ( 112010 109350 ) ;
    - PLACEMENT RECT ( 109850 24030 ) ( 128730 109350 ) ;
    - PLACEMENT RECT ( 129810 24030 ) ( 148690 109350 ) ;
    - PLACEMENT RECT ( 146530 24030 ) ( 165410 109350 ) ;
    - PLACEMENT RECT ( 166490 24030 ) ( 185370 109350 ) ;
END BLOCKAGES
NETS 19 ;
    - req_valid ( PIN req_valid )  + USE SIGNAL ;
    - rsp_valid ( PIN rsp_valid )  + USE SIGNAL ;
    - clk ( PIN clk ) ( u_chain0_reg CLK ) ( u_chain1_reg CLK ) ( u_chain2_reg CLK ) ( u_chain3_reg CLK ) ( u_chain4_reg CLK ) ( u_chain5_reg CLK ) ( u_chain6_reg CLK ) ( u_chain7_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_reg QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_reg SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_reg QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_reg SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2_reg QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_reg SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3_reg QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_reg SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4_reg QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_reg SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5_reg QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_reg SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6_reg QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_reg SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
