VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1pf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 2430 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 3240 2700 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 3240 2970 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 3240 3240 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 3240 3510 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 3240 3780 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 3240 4050 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 3240 4320 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 3240 4590 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 3240 4860 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 3240 5130 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 3240 5400 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 3240 5670 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 3240 5940 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 3240 6210 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 3240 6480 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 3240 6750 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 3240 7020 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 3240 7290 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 3240 7560 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 3240 7830 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 3240 8100 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 3240 8370 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 3240 8640 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 3240 8910 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 3240 9180 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 3240 9450 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 3240 9720 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 3240 9990 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 3240 10260 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 3240 10530 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 3240 10800 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 3240 11070 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 3240 11340 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 3240 11610 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 3240 11880 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 3240 12150 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 3240 12420 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 3240 12690 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_data_0 fakeram_256x64 + FIXED ( 20000 60000 ) N ;
    - u_data_1 fakeram_256x64 + FIXED ( 37000 60000 ) N ;
    - u_data_2 fakeram_256x64 + FIXED ( 54000 60000 ) N ;
    - u_data_3 fakeram_256x64 + FIXED ( 71000 60000 ) N ;
    - u_data_4 fakeram_256x64 + FIXED ( 20000 103000 ) N ;
    - u_data_5 fakeram_256x64 + FIXED ( 37000 103000 ) N ;
    - u_data_6 fakeram_256x64 + FIXED ( 54000 103000 ) N ;
    - u_data_7 fakeram_256x64 + FIXED ( 71000 103000 ) N ;
    - u_tag_0 fakeregfile_32x46 + FIXED ( 20000 20000 ) N ;
    - u_tag_1 fakeregfile_32x46 + FIXED ( 27000 20000 ) N ;
    - u_tag_2 fakeregfile_32x46 + FIXED ( 34000 20000 ) N ;
    - u_tag_3 fakeregfile_32x46 + FIXED ( 41000 20000 ) N ;
    - u_warp fakeregfile_128x64 + FIXED ( 100000 2160 ) N ;
    - u_iw fakeregfile_64x64 + FIXED ( 110000 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 2160 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 2160 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - lsu_valid + NET lsu_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 150000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 90000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED M5 120 + SHAPE STRIPE ( 10000 0 ) ( 10000 150000 ) + USE POWER ;
    - VSS + ROUTED M5 120 + SHAPE STRIPE ( 12000 0 ) ( 12000 150000 ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( u_flop_0 QN ) ( u_flop_1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
