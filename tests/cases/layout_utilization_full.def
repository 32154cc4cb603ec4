VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_full ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 45000 ) ( 35000 45000 ) ( 35000 50000 ) ( 0 50000 ) ;
COMPONENTS 2 ;
- rules_low fakeram_256x64 + FIXED ( 1080 1080 ) N ;
- rules_high fakeram_256x64 + FIXED ( 20088 1080 ) N ;
END COMPONENTS
END DESIGN
