# Derived by flow/outline.py from synth.v:
# 16707 um2 of cells with 29777 registers as scan flops, 8848 um2 of macros,
# at 48% of the L-shaped core 53240 um2, in a 1.1:1 rectangle less a 25% notch.
set die_width 283.77
set die_height 258.39
set notch_width 139.752
set notch_height 126.9
set core_margin 2.16
