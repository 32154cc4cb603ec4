# Derived by flow/outline.py from synth.v:
# 17883 um2 of cells with 32771 registers as scan flops, 6601 um2 of macros,
# at 48% of the L-shaped core 51008 um2, in a 1.1:1 rectangle less a 25% notch.
set die_width 277.83
set die_height 252.99
set notch_width 136.728
set notch_height 124.2
set core_margin 2.16
