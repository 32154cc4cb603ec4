# Sourced by flow/rules.tcl where the level holds the clock trunk nets to M6 and M7. The layout tool's per-net
# setting binds its detailed router as well as its global router; pin access may still leave the range.
set trunk_names [lmap net [clock_trunk_nets] { $net getName }]
if {[llength $trunk_names]} { set_net_routing -layers M6-M7 [get_nets $trunk_names] }
