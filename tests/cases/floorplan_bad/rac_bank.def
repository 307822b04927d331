VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rac_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133056 156870 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2424 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 155520 N DO 2424 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_data0.u_macro fakeram_256x128 + FIXED ( 17080 61008 ) N ;
    - u_data1.u_macro fakeram_256x128 + FIXED ( 49800 61008 ) N ;
    - u_data2.u_macro fakeram_256x128 + FIXED ( 82520 61008 ) E ;
    - u_data3.u_macro fakeram_256x128 + FIXED ( 115240 61008 ) N ;
    - u_tag.u_macro fakeram7_64x256 + FIXED ( 39080 1104 ) N ;
    - u_check.u_macro fakeram_256x64 + FIXED ( 115256 1104 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 16000 80000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_0_inv0 INVx2_ASAP7_75t_R + FIXED ( 120000 150000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 101000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 102000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 103000 ) N ;
    - scan_out[0] + NET chain_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 104000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 105000 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 106000 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -200 -12 ) ( 200 12 ) + PLACED ( 200 107000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 156870 ) + USE POWER ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_0 ( first_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( second_flop SI ) + USE SIGNAL ;
    - chain_1 ( second_flop QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - rd_data[0] ( PIN rd_data[0] ) + USE SIGNAL ;
    - lk_valid ( PIN lk_valid ) ( first_flop D ) ( second_flop D ) ( plain_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
