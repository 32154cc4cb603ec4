set die_width 20.0
set die_height 20.0
set notch_width 10.0
set notch_height 10.0
set core_margin 1.08
