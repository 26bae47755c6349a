# ==============================================================================
#  small_block.def                 two flops, one behind a clock detour
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - launch DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 5400 ) N ;
    - capture DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 5400 ) N ;
    - detour0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 8100 ) N ;
    - detour1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 8100 ) N ;
    - detour2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 8100 ) N ;
    - detour3 BUFx2_ASAP7_75t_SL + PLACED ( 5400 8100 ) N ;
    - detour4 BUFx2_ASAP7_75t_SL + PLACED ( 6480 8100 ) N ;
    - detour5 BUFx2_ASAP7_75t_SL + PLACED ( 7560 8100 ) N ;
    - detour6 BUFx2_ASAP7_75t_SL + PLACED ( 8640 8100 ) N ;
    - detour7 BUFx2_ASAP7_75t_SL + PLACED ( 9720 8100 ) N ;
    - detour8 BUFx2_ASAP7_75t_SL + PLACED ( 10800 8100 ) N ;
    - detour9 BUFx2_ASAP7_75t_SL + PLACED ( 11880 8100 ) N ;
    - detour10 BUFx2_ASAP7_75t_SL + PLACED ( 12960 8100 ) N ;
    - detour11 BUFx2_ASAP7_75t_SL + PLACED ( 14040 8100 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5400 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4320 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21600 5400 ) N ;
END PINS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( launch CLK ) ( detour0 A ) + USE CLOCK ;
    - detour_0 ( detour0 Y ) ( detour1 A ) + USE CLOCK ;
    - detour_1 ( detour1 Y ) ( detour2 A ) + USE CLOCK ;
    - detour_2 ( detour2 Y ) ( detour3 A ) + USE CLOCK ;
    - detour_3 ( detour3 Y ) ( detour4 A ) + USE CLOCK ;
    - detour_4 ( detour4 Y ) ( detour5 A ) + USE CLOCK ;
    - detour_5 ( detour5 Y ) ( detour6 A ) + USE CLOCK ;
    - detour_6 ( detour6 Y ) ( detour7 A ) + USE CLOCK ;
    - detour_7 ( detour7 Y ) ( detour8 A ) + USE CLOCK ;
    - detour_8 ( detour8 Y ) ( detour9 A ) + USE CLOCK ;
    - detour_9 ( detour9 Y ) ( detour10 A ) + USE CLOCK ;
    - detour_10 ( detour10 Y ) ( detour11 A ) + USE CLOCK ;
    - capture_clock ( detour11 Y ) ( capture CLK ) + USE CLOCK ;
    - data ( launch QN ) ( capture D ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( launch D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
