# An outline that misses the targets: a square die with no notch room for the MAC and too much core.
set die_width 220.0
set die_height 220.0
set notch_width 40.0
set notch_height 40.0
set core_margin 2.16
