# HOLD
# Sign-off read the derivative's hold at the fast corner 9.1 ps below the final stage's own extraction (run r19:
# +2.3 ps against +11.4 ps), so the ECO rounds keep 18 ps instead of 12. Sign-off's hold then keeps about 8 ps.
set eco_hold_margin 18

# CLOCK SPANS AND TRUNKS
set clock_span_rounds 2
set clock_trunk_routing 1
