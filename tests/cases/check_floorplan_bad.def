VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- flop_scan SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- flop_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 5004 10650 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -150 ) ( 16 150 ) + PLACED ( 3024 10650 ) N ;
- out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 7020 10650 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 8004 10650 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 9012 10650 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( flop_scan CLK ) ( flop_plain CLK ) ;
- in_data[0] ( PIN in_data[0] ) ( flop_scan D ) ;
- out_data[0] ( PIN out_data[0] ) ( flop_plain QN ) ;
- stage ( flop_scan QN ) ( flop_plain D ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
