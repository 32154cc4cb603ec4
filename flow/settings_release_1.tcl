# CLOCK TRUNKS
# Without the router's per-net layers, the detailed router left short runs of two and three trunk nets below M6
# (run r41): drops of 1.4 to 3 um on M5 from an M6 run to leaf buffers' pins in other rows, and spans of 1.5 and
# 2.2 um from a driver to its load on M2 to M4. The trunks are held to M6 and M7 in every routing step, as in the
# derivative.
set clock_trunk_routing 1
