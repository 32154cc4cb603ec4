# Setup repair in the ECO rounds of a level that names this hook. The router's own cost of area against period
# stops short of a miss of 1 or 2 ps on the egress reader's beat tree, where area counts for little.
set_opt_config -area_per_period 20
