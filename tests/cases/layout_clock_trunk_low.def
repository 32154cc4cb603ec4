VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
- clock_branch BUFx12f_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
- register DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS
PINS 1 ;
- gen_clk + NET clock_trunk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 3000 1080 ) N ;
END PINS
NETS 2 ;
- clock_trunk ( PIN gen_clk ) ( clock_branch A ) + USE CLOCK
  + ROUTED M3 ( 3000 1200 ) ( * 5000 ) NEW M4 ( 3000 5000 ) ( 7700 * ) VIA34 ;
- clock_leaf ( clock_branch Y ) ( register CLK ) + USE CLOCK ;
END NETS
END DESIGN
