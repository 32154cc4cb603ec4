r03: first layout through global route
======================================

The flow was run on the RTL of the first full synthesis (95,111 cells) on the derived outline: the L-shaped die of 277.83 x 252.99 um less a 136.728 x 124.2 um notch, 48.0% starting utilization and 49.5% after placement.

===================================== ============== ==============
Step                                  gen_clk (ps)   port_clk (ps)
===================================== ============== ==============
Placement, before setup repair        -215           n/a
Placement, after one setup repair     +45.9          +130.4
After the clock trees (setup)         +28.7          +28.7
After global route (setup)            +33.8          +33.8
===================================== ============== ==============

Hold at the fast corner was +9.4 ps after the trees and +10.0 ps after global route. Skew was 23.9 ps on ``gen_clk`` and 18.8 ps on ``port_clk``, with insertion delays of 376 to 400 ps and 350 to 369 ps. The router reported no overflow. The 16 scan chains came out as 12 chains of 2,035 to 2,036 registers on ``gen_clk`` and 4 of 2,086 to 2,087 on ``port_clk``.

Before repair, the worst path ran from the descriptor FIFO's write pointer through two adders and an AND4 chain into ``rx_port``'s admission flag. Repair met it, but the RTL could register that count.

The hold repair after the trees added 21,907 buffers, mostly on the short scan paths from a flip-flop's QN to the next one's SI. That takes the design toward 120,000 cells and is the next problem. Detailed routing was not run on this database.
