r01: first synthesis and the header window
==========================================

The first synthesis of the whole RTL was run at each end of the header window's range and at the planned value, with the team's synthesis script at SS for all three threshold flavours, registers kept under their names and the macros kept.

=============== ========= =========== =============
HEADER_BYTES    Cells     Registers   Area (um2)
=============== ========= =========== =============
64              93,988    32,230      21,677
96              96,343    32,812      22,045
128             96,416    32,807      22,101
=============== ========= =========== =============

The window moves the count by less than 2.5% across its whole range, because most of the cells do not scale with it: the 14-stage delay line (7,300 flip-flops), the checksum trees, the 16 descriptor entries (4,400 flip-flops) and the 512-bit egress datapath. Every value is far above the plan's estimate of 50,000 cells and 19,000 flip-flops. We keep 96. At 64 the inner IP header of a VXLAN frame starts at byte 64 and can never be parsed, so the inner-header logic would stay in the netlist with nothing to do, for a saving of 2.4%. The 96-byte count stays inside the locked ceiling of 100,000 cells.

The 64 and 128 runs were made on the RTL of commit 4416d6e, the 96 run on that of 63a7fcc (two small fixes later). The outline of the floorplan was derived from a 96 run on an earlier copy (95,111 cells, 17,883 um2 of standard cells as scan flip-flops).

What was not done: no run tried to shrink the ingress chain, which holds 17,600 of the registers. Its own report names two savings: a small ring of held first beats in place of the 3,584 flip-flops that carry a copy of beat 0 through the parser, and checksum trees for the IPv4 headers and addresses that see only beats 0 and 1.
