VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wgu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380000 640000 ) ;

COMPONENTS 8 ;
  - u_part0 wgu_partition + FIXED ( 0 20000 ) N ;
  - u_part1 wgu_partition + FIXED ( 204960 20000 ) N ;
  - u_part2 wgu_partition + FIXED ( 0 176080 ) N ;
  - u_part3 wgu_partition + FIXED ( 204960 176080 ) N ;
  - u_part4 wgu_partition + FIXED ( 0 332160 ) N ;
  - u_part5 wgu_partition + FIXED ( 204960 332160 ) N ;
  - u_part6 wgu_partition + FIXED ( 0 488240 ) N ;
  - u_part7 wgu_partition + FIXED ( 204960 488240 ) N ;
END COMPONENTS

PINS 3 ;
  - act_tvalid + NET act_tvalid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 20000 640000 ) S ;
  - drain_tvalid + NET drain_tvalid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 190000 0 ) N ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 -12 ) ( 140 12 ) + PLACED ( 380000 300000 ) W ;
END PINS

NETS 3 ;
  - act_tvalid ( PIN act_tvalid ) ( u_part0 act_in_valid ) ( u_part7 act_in_valid ) ;
  - drain_tvalid ( PIN drain_tvalid ) ( u_part0 drain_valid ) ;
  - clk ( PIN clk ) ;
END NETS

END DESIGN
