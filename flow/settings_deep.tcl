# PORT REFERENCE
# Sign-off read the derivative's hold at the fast corner 9.1 ps below the final stage's own extraction (run r19:
# +2.3 ps against +11.4 ps). Its worst ends are rx_ inputs, whose budget counts from the register nearest the
# mean clock arrival. Our stages chose that register before the extraction was read, 10 ps later than the one
# that sign-off chooses on the final extraction, so the derivative chooses it on the extraction as well. That
# brought sign-off's hold to +8.4 ps for 176 more cells, where an ECO hold margin of 18 ps in place of 12 had
# brought it to +4.9 ps for 5,325 more cells and 9 ps of setup (run r21).
set port_reference_on_extraction 1

# CLOCK SPANS AND TRUNKS
set clock_span_rounds 2
set clock_trunk_routing 1
