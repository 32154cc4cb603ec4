# CLOCK TRUNKS
# Releases 1.0.1 and 1.1.1 left two and three clock nets above the leaves with short runs on M2 to M5 (run r41's
# layout checks), as the derivative did in run r19, so their trunks are held to M6 and M7 in detailed routing too.
set clock_trunk_routing 1
