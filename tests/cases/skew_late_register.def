VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_late_register ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 10000 20000 ) ( 0 20000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 FS DO 330 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- gen_early DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- gen_near DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 1080 ) FS ;
- gen_late DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
- port_first DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
- port_second DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2160 ) FS ;
- detour_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
- detour_1 BUFx2_ASAP7_75t_R + PLACED ( 5940 1350 ) N ;
- detour_2 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
- detour_3 BUFx2_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
- detour_4 BUFx2_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
- detour_5 BUFx2_ASAP7_75t_R + PLACED ( 8100 1350 ) N ;
- detour_6 BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
- detour_7 BUFx2_ASAP7_75t_R + PLACED ( 9180 1350 ) N ;
END COMPONENTS
PINS 2 ;
- gen_clk + NET gen_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 1500 0 ) N ;
- port_clk + NET port_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 2500 0 ) N ;
END PINS
NETS 10 ;
- gen_clk ( PIN gen_clk ) ( gen_early CLK ) ( gen_near CLK ) ( detour_0 A ) + USE CLOCK ;
- port_clk ( PIN port_clk ) ( port_first CLK ) ( port_second CLK ) + USE CLOCK ;
- detour_net_0 ( detour_0 Y ) ( detour_1 A ) + USE CLOCK ;
- detour_net_1 ( detour_1 Y ) ( detour_2 A ) + USE CLOCK ;
- detour_net_2 ( detour_2 Y ) ( detour_3 A ) + USE CLOCK ;
- detour_net_3 ( detour_3 Y ) ( detour_4 A ) + USE CLOCK ;
- detour_net_4 ( detour_4 Y ) ( detour_5 A ) + USE CLOCK ;
- detour_net_5 ( detour_5 Y ) ( detour_6 A ) + USE CLOCK ;
- detour_net_6 ( detour_6 Y ) ( detour_7 A ) + USE CLOCK ;
- detour_net_7 ( detour_7 Y ) ( gen_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
