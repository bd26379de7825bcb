VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leg_matcher_4lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 385560 98010 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7100 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 1080 96390 FS DO 7100 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
    - u_core.g_lane\[0\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 64970 54660 ) N ;
    - u_core.g_lane\[0\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 36250 54660 ) FN ;
    - u_core.g_lane\[1\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 110410 54660 ) N ;
    - u_core.g_lane\[1\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 81690 54660 ) FN ;
    - u_core.g_lane\[2\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 322320 54660 ) N ;
    - u_core.g_lane\[2\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 293600 54660 ) FN ;
    - u_core.g_lane\[3\].u_lane.u_book_ask.u_macro fakeram_256x64 + FIXED ( 367760 54660 ) N ;
    - u_core.g_lane\[3\].u_lane.u_book_bid.u_macro fakeram_256x64 + FIXED ( 339040 54660 ) FN ;
    - u_core.u_series_map.u_rows.u_macro fakeram7_64x256 + FIXED ( 182550 49860 ) FN ;
    - u_core.u_strategy_book.u_descriptors.u_macro fakeram_256x64 + FIXED ( 239800 54660 ) N ;
    - u_core.u_strategy_book.u_limits.u_macro fakeram_256x64 + FIXED ( 256520 54660 ) FN ;
    - u_core.u_strategy_book.u_order_ids.u_macro fakeram7_256x32 + FIXED ( 285240 54660 ) N ;
END COMPONENTS

PINS 2 ;
    - leg_valid + NET leg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -140 ) ( 12 140 )
        + FIXED ( 150000 97870 ) N ;
    - fill_valid + NET fill_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -140 ) ( 12 140 )
        + FIXED ( 200000 140 ) N ;
END PINS

END DESIGN
