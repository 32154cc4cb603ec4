VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_track ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
- driver BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- load BUFx4_ASAP7_75t_R + PLACED ( 2160 6480 ) FS ;
END COMPONENTS
NETS 1 ;
- signal ( driver Y ) ( load A )
  + ROUTED M7 ( 272 2000 ) ( * 6000 ) ;
END NETS
END DESIGN
