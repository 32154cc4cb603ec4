set die_width 40.0
set die_height 50.0
set notch_width 5.0
set notch_height 5.0
set core_margin 1.08
