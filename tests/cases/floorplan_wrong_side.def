VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leg_matcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 346140 88290 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6370 BY 1 STEP 54 0 ;
ROW ROW_318_12 asap7sc7p5t 318384 86940 N DO 147 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - g_lane\[0\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 64970 45210 ) N ;
    - g_lane\[0\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 36250 45210 ) FN ;
    - g_lane\[1\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 110410 45210 ) N ;
    - g_lane\[1\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 81690 45210 ) FN ;
    - g_lane\[2\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 282900 45210 ) N ;
    - g_lane\[2\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 254180 45210 ) FN ;
    - g_lane\[3\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 328340 45210 ) N ;
    - g_lane\[3\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 299620 45210 ) FN ;
    - u_descriptor.u_macro fakeram_256x64 + FIXED ( 200380 45210 ) N ;
    - u_limit.u_macro fakeram_256x64 + FIXED ( 217100 45210 ) FN ;
    - u_order_id.u_macro fakeram7_256x32 + FIXED ( 245820 45210 ) N ;
    - u_series_map.u_macro fakeram7_64x256 + FIXED ( 151130 40410 ) FN ;
END COMPONENTS

PINS 2 ;
    - leg_valid + NET leg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -140 ) ( 12 140 )
        + FIXED ( 140000 88150 ) N ;
    - leg_data[0] + NET leg_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -140 ) ( 12 140 )
        + FIXED ( 140000 140 ) N ;
END PINS

END DESIGN
