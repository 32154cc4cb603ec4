Fault injector specification
============================

The fault injector sits between a 400GbE port's frame generator and its MAC. It takes frames and configuration packets from the generator at 1.0 GHz on a 512-bit valid/ready link, stores each frame whole, and sends it to the MAC at 1.0625 GHz with at most one length-related field changed. The dependent lengths and checksums are either corrected or left stale, and the frame may be grown, shrunk, truncated or padded. The block is one flat design on ASAP7 with 19 SRAM macros. What is seen at the ports is specified in the interface notes (``doc/interface.rst``). This document is the plan behind it: the units, the clocking, the main sizes and margins, and the floorplan.

Data flow
---------

Generator domain (``gen_clk``, 1.000 ns):

- ``rx_port`` registers the link and holds a skid buffer, so that ``rx_ready`` leaves a flip-flop and the 450 ps input budget meets only a register. It admits a beat only while the buffer and the frame entries both have room for it after everything in flight. It drops oversize and malformed frames, hands configuration packets to ``config_decoder``, and keeps the frame-in-progress flag.
- ``config_decoder`` writes or clears a rule. ``rule_table`` holds 256 rules of 192 bits in three ``fakeram_256x64`` macros, with 256 valid flip-flops. The rule is read on a frame's first beat through the same port that configuration writes use, in a different cycle.
- ``header_parser`` walks the first ``HEADER_BYTES`` bytes and records the offset and value of every length, offset and count field and checksum, and every header boundary. Its delay line holds the beats until the parse and the rule are known. The rule's header match is compared in parser stage 1, where the window's second beat arrives, and folded into the rule's apply bit in stage 2. A reserved rule bit clears that bit at the rule read.
- ``checksum_unit`` taps the delay line after the parser and sums each beat by 16-bit words under masks from the known boundaries and edit.
- ``descriptor_builder`` turns the parse, the sums and the rule into the edit: up to nine 16-bit field writes, the realignment command and the edited length. It checks the received length against the rule's length window at the last beat, and a frame outside the window leaves with an empty edit from its stage 5.
- The write side of ``frame_buffer`` writes one beat per cycle at the end of the delay line and pushes the descriptor on the edge that writes the last beat.

Crossing. ``frame_buffer`` holds 256 beats in sixteen two-clock ``fakeregfile_128x64`` macros, two banks of eight. Column ``c`` holds bytes ``8c`` to ``8c+7`` of a beat, and address bit 7 selects the bank. Frame data crosses in the macros. Descriptors cross in ``descriptor_fifo``, 16 entries of flip-flops with Gray pointers and two-flop synchronizers. The buffer's read pointer returns to the generator domain in Gray code for the free-space count.

Port domain (``port_clk``, 0.941 ns):

- ``egress_reader`` pops a descriptor once the frame is complete, reads its beats one per cycle and keeps a small prefetch FIFO that passes data straight through when it is empty. The bank mux register stands next to the macros.
- ``rewrite_unit`` applies the field writes in beats 0 and 1, with byte-lane merges decoded per lane from registered offsets.
- ``realigner`` inserts or deletes 0 to 64 bytes at a header boundary, truncates the tail or pads it with zeros. It keeps up to 127 held-over bytes, so that while it sends a frame's last partial beat it can already take the next frame's first beat.
- ``tx_port`` is the output register and a two-entry skid buffer.

Clocks and resets
-----------------

``gen_clk`` and ``port_clk`` are asynchronous. Every crossing is a two-flop synchronizer on a Gray pointer, a handshake or a reset indication, or data held stable and qualified by a synchronized signal. The SDC bounds these paths with ``set_max_delay -ignore_clock_latency`` of 900 ps and ``set_false_path -hold``.

No flip-flop has an asynchronous reset, because ASAP7's scan flip-flops have none. Each domain's reset pin passes through ``reset_sync``, which synchronizes both its assertion and its release, so that every register sees the reset change at a clock edge. A reset that is asserted just before an edge would otherwise reach the bits of a pointer at different times and leave a value that is neither the old nor the new one. In scan mode ``reset_sync`` passes the pin straight through. The pins act directly in only two places: ``rx_ready`` and ``tx_valid`` are ANDed after their flip-flops with a link enable, which is the domain's reset pin ANDed with its own synchronized copy. The link therefore closes as soon as a reset is asserted, and opens again only once the synchronized reset has released. Release 2.2 also ANDs in the pin as sampled at the last edge, by a flop of its own, so that a reset of two cycles cannot reopen the link before the logic behind it has been reset even when a synchronizer's first stage takes the fall one edge late (section Release 2.2). Release 2.1, which allows resets of two cycles, lacks that flop (erratum E-4).

A reset of one domain alone flushes the crossing with a four-phase request and acknowledge. It never zeroes a crossing pointer, because a Gray pointer that jumps can be sampled as a value that it never held. This section gives the crossing of releases 1.0 to 2.0. Release 2.1 loads the port side's pointers in the flush instead of stepping them, and answers only a fresh request (section Release 2.1).

- After a generator reset the generator side clears its pipeline and its rules and requests a flush. The port side finishes the frames it has already started, steps its descriptor and buffer read pointers up to the generator side's committed pointers, one step per cycle, and acknowledges. The committed buffer write pointer travels with the request as handshake-qualified data, because an oversize drop rewinds it and so it cannot cross in Gray code.
- After a port reset the port side's own state is reset, and a port-side flag set by the reset is held until the next flush ends. The generator side sees that flag through a synchronizer, so that it cannot miss a short port reset, even while ``gen_clk`` is stopped. It stops admitting beats, lets its pipeline drain while the write side discards every frame, waits until the port reset is released, and then requests the same flush. Its frame-in-progress flag survives, so the rest of a frame that was open on ``rx`` is discarded up to ``rx_last``.
- ``rx_ready`` rises, and the port side pops frames again, only after the acknowledge.
- The crossing pointers are zeroed only while both domains are in reset. Each domain sees the other's reset through a synchronizer, so the two resets must overlap by a few cycles. The interface notes require 8 cycles of the slower clock at power-up.

Sizes and margins
-----------------

Frame buffer. A 9,216-byte jumbo is 144 beats, so 256 beats leave 112 for the frames behind it while it drains.

Line rate. At 64 bytes a beat and 1.0 GHz, a frame of L bytes on the wire (L + 20 bytes with FCS, preamble and gap, at 50 GB/s) keeps line rate when ceil((L - 4) / 64) ns is at most (L + 20) x 0.02 ns. This fails only for L = 69 to 79. The port side is 6.25% faster, so with the MAC always ready the buffer drains between frames unless an edit grows a frame.

Admission. A beat is admitted while the buffer has a free beat after every beat already admitted, and while the 16 frame entries have room for one more frame after every frame already admitted and not yet pushed, counting the open frame. The count is kept per frame, not per beat, so the pipeline's depth costs no entries.

Frame entries. Each entry holds the start address, the beat count, the last beat's byte count and the edit: nine writes of 26 bits, the realignment command of 32 bits and the edited length, about 300 bits. Sixteen entries cost about 4,800 flip-flops. Behind a jumbo, about 140 one-beat frames can arrive while it drains, so a run of short frames after a jumbo fills the entries. Holding 140 entries would cost about 42,000 flip-flops, more than the rest of the block, so the 16-frame limit is kept and specified.

First-beat latency, counted in port cycles from the ``gen_clk`` edge that writes a frame's last beat to the ``port_clk`` edge at which the MAC takes its first beat, with no frame ahead and the worst clock phase:

====== ======================================================================== ============
Edge   Event                                                                    Port cycles
====== ======================================================================== ============
G0     last beat written, descriptor pushed, write pointer moves                0
E0     pointer out of the two-flop synchronizer, worst phase                    3
E1     descriptor popped, read address and shift copies registered, macro read  4
E2     bank mux register (the prefetch FIFO is empty and passes through)        5
E3, E4 rewrite, two stages                                                      7
E5, E6 realigner rotation, two stages                                           9
E7     tx register, ``tx_valid`` rises                                          10
E8     the MAC takes the beat                                                   11
\      a delete needs one beat of lead, so beat 1 must arrive first             12
====== ======================================================================== ============

The delay line holds each beat until the parse and the sums are done, so this latency does not depend on the parser's depth. The goal is 14.

The generator side takes 17 ``gen_clk`` cycles from the edge that takes a beat on ``rx`` to the edge that writes it into the buffer: three ``rx_port`` stages, eight parser stages, three checksum stages and three builder stages. The pipeline never stalls, so the figure is fixed while the stores have room, and the bench counts latency from it.

Planned size
------------

The RTL synthesizes to 97,301 cells, 33,374 of them registers, in 22,290 um2. Of that area 6,467 um2 is the 19 macros and 15,823 um2 is standard cells, counted before the flip-flops are swapped for scan flip-flops. We plan on about 97,300 cells, which replaces the requirements' estimate of about 50,000. The count includes the rule's frame selection, which added 977 cells to the 96,324 of the RTL before it. The header window does not set the size. Across 64 to 128 bytes it moved the count by less than 2.5% (run record "r01: first synthesis and the header window").

The flat netlist names every register after its unit but not the combinational cells. To split the count by unit we synthesized each unit as its own top with the same script, libraries and register policy. A unit run has only its own clocks, and its ports are timed against one full cycle.

======================== ========== ======== =======
Unit                     Registers  Cells    Share
======================== ========== ======== =======
``rx_port``              2,317      4,326    4.4%
``config_decoder``       0          235      0.2%
``rule_table``           257        798      0.8%
``header_parser``        11,572     28,658   29.0%
``checksum_unit``        3,276      16,932   17.2%
``descriptor_builder``   3,277      10,942   11.1%
``frame_buffer``         593        2,124    2.2%
``descriptor_fifo``      4,877      7,478    7.6%
``flush_control``        20         60       0.1%
``reset_sync`` (two)     4          10       <0.1%
``egress_reader``        2,558      5,229    5.3%
``rewrite_unit``         1,489      7,596    7.7%
``realigner``            2,152      10,323   10.5%
``tx_port``              1,623      3,952    4.0%
Sum of the units         34,015     98,663   100%
Flat synthesis           33,374     97,301
======================== ========== ======== =======

The cells include the macros (three in ``rule_table``, sixteen in ``frame_buffer``). The share is of the sum of the units.

The flat run is 1,362 cells (1.4%) and 641 registers smaller than the sum. The difference is optimization across unit boundaries, net of the glue at the top level, which is only the gate on ``rx_ready`` and the constant scan outputs. A register whose output no later unit reads is removed in the flat run but kept in a unit run, where it drives a port. This accounts for 496 registers in ``descriptor_fifo`` (31 bits of each entry that the port side never reads), 107 in ``descriptor_builder``, 27 in ``egress_reader``, 6 in ``checksum_unit`` and 5 in ``header_parser``. Their logic goes with them. Because the unit runs time their ports against a whole cycle, logic next to a unit boundary can also be sized a little differently from the flat run.

Most registers hold beat-wide data and do no logic:

- Delay lines hold every beat (512 data bits with a byte count and flags, about 520 bits) until the parse, the sums and the edit are known. There are eight stages in ``header_parser`` (4,176 flip-flops), three in ``checksum_unit`` (1,560) and three in ``descriptor_builder`` (1,560).
- ``descriptor_fifo`` holds 16 entries of 302 bits, since the descriptors cross the clock boundary in flip-flops, plus the Gray pointers and their synchronizers.
- The skid buffers hold two entries of 585 bits in ``rx_port`` (1,170) and two of 520 bits in ``tx_port`` (1,040). The prefetch FIFO of ``egress_reader`` holds three beats (1,536).
- The parser's eight stage records carry the fields found so far (6,194 flip-flops in the flat run), next to a held copy of beat 0 (512) and the parse context (499).
- Single 512-bit pipeline registers stand at the ``rx_port`` input and output, after the buffer's bank mux, in the two rewrite stages, in the realigner's window, rotation and output stages, and at the ``tx_port`` output.

The delay lines, descriptor entries, skid buffers and prefetch FIFO alone hold 15,378 of the flat run's registers (46%).

Such a datapath lands near 97,000 cells on ASAP7 for three reasons:

- Registers are 34% of all cells.
- Synthesis maps every register to ``DFFHQN``, whose only output is inverted, and keeps each register's polarity so that the equivalence and RTL checks can pair registers by name. Where the next cell cannot absorb the inversion an inverter follows, and 20,568 inverters sit directly on a register output. Most of them are in the delay lines, FIFOs and skid buffers, where one register feeds the next with no logic between. A register that only moves data therefore costs two cells. Buffers and inverters make up 26,738 cells (27%).
- The other 37,076 cells (38%) are logic. ``checksum_unit`` spends 3,072 full adders on its carry-save trees and reaches 5.2 cells per register. The byte-lane merges of ``rewrite_unit`` and the rotator of ``realigner`` reach 5.1 and 4.8. Every selection across a 512-bit beat costs at least one cell per bit at each level, so these units scale with the beat width and not with the header window.

The remaining cells are 92 clock gates, the 19 macros and two tie cells. Layout adds buffers, the clock tree and hold repair on top of the synthesized count. The unit runs are not part of the build, and the flat count is the one that the flow reproduces.

Timing budgets
--------------

======================== ==================================================================
Path                     Budget
======================== ==================================================================
``rx_`` inputs           450 ps outside the block, first met by a register
``rx_ready``             500 ps outside, from a flip-flop and the reset gate
``tx_`` outputs          330 ps outside, from flip-flops
``tx_ready``             330 ps outside, into the skid control only
Uncertainty              setup 30 ps, hold 8 ps, 5% OCV, 10% on the macros (typical view only)
Macro read               218 ps clock to output before derating, registered right after the bank mux
Crossings                900 ps, ``set_max_delay -ignore_clock_latency``
Scan shift               both clocks 5.0 ns, scan ports 2.0 ns outside
======================== ==================================================================

Setup is met at SS (0.63 V, 100 C), and hold at SS and FF, in both modes.

Scan and clock gating
---------------------

Full scan with 16 chains, split between the domains by flip-flop count. Chain lengths are within 10% of each other within a domain, no chain mixes clocks, and none ends on a synchronizer's first stage. The flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after a first global placement. Every pipeline stage and FIFO entry of 16 bits or more is loaded through ``clock_gate``, which wraps ASAP7's integrated clock gate with its test enable on ``scan_enable``.

Floorplan
---------

The outline is derived from the synthesized netlist by ``flow/outline.py``, which writes ``flow/outline.tcl``. The first synthesis at ``HEADER_BYTES`` = 96 gave 17,883 um2 of standard cells with every register counted as its scan flip-flop, and 6,601 um2 of macros. At 48% starting utilization, padding not counted, the L-shaped core needs 51,008 um2. A rectangle of 1.1:1 less a northeast notch of a quarter of its area gives:

======================= =====================
Item                    Size (um)
======================= =====================
Die (bounding box)      277.83 x 252.99
Notch (northeast)       136.728 x 124.2
Core margin             2.16
======================= =====================

The die is the L-shaped polygon itself. The outline is fixed at RTL freeze.

- West band, the lower two thirds of the west edge: the ``rx_`` pins, ``gen_clk`` at the middle of the west edge, ``rx_port``, ``config_decoder``, ``header_parser``, ``checksum_unit``, the delay line and ``descriptor_builder``.
- The three rule macros stand unrotated in a row at the west end of the south edge, with a 4 um channel at each pin edge, opening north. The 512-bit write bus to the buffer passes north of them.
- Southeast quadrant, under the notch: the frame buffer as eight columns of two macros, one column per 64-bit slice, pin edges facing west, with channels of at least 4 um. The bank mux and read register sit in the strip between the macros and the notch's horizontal edge.
- Northwest quadrant: ``descriptor_fifo`` on its south side, at the domain boundary, then ``egress_reader``, ``rewrite_unit``, ``realigner`` and ``tx_port`` against the notch's inner vertical edge, where the ``tx_`` pins, ``port_clk`` and ``port_rst_n`` are.
- South edge: the ``scan_`` pins.
- The parser's extractors and the realigner's rotator are wire-bound, so their cells get two sites of spacing instead of one. The northwest quadrant has its own density budget below the placer's target.

Manufacturing rules
-------------------

Our lower metals are double-patterned. ``flow/rules.tcl`` reads the installed kit and only tightens it:

- One placement site of padding on each side of every cell with six or more signal pins. The separation keeps each cell's split between the two masks independent of its neighbours ("Double-patterning design challenges", section "Separators, violations and cuts").
- Clock nets above the leaf buffers route on M6 and M7 only. They take no wide rule: the router kept no double width there, and double spacing left room for one trunk wire where three plain wires fit between reserved M7 tracks, so the trunks that did not fit went down to M4 and M5. On the double-patterned layers the overlay between the masks spreads a wire's RC, and on a clock trunk that spread becomes skew (the paper on design-technology co-optimization for cost-effective double-patterning at the 20nm node, section 3.5 "Double-Patterning aware Timing").
- Every fourth M7 track and every eighth M6 track, counted from the first track of the block's grid, are routing blockages. They carry the chip's SerDes control and telemetry routes over the port.
- Signals route on M1 to M7. M8 and M9 carry power.

Power
-----

M8 and M9 carry the grid, M1 and M2 the rails, and via stacks that stand off the reserved tracks join them. The macros' M4 supply pins join the grid through M5 straps of their own. The static IR drop limit is 2.5% on each rail, with 3 mW for each buffer macro and 2 mW for each rule macro, because neither has characterized power.

The grid is sized for the frame buffer. Sign-off's power check gives each buffer macro 8.7 mW (its Liberty power
on the workload plus the 3 mW that the requirements set) and each rule macro 4.8 mW, against 56.6 mW for all the
cells together, out of 210.4 mW. At 0.7 V that is 12.4 mA on each rail for a buffer macro, 6.9 mA for a rule
macro and 81 mA for the cells, or 1.8 uA/um2 of core on average. The sixteen buffer macros draw 199 mA in about
100 by 68 um at the southeast corner, twenty times the current density of the cells around them.

The limit is 2.5% of 0.7 V, or 17.5 mV on each rail. Sign-off feeds the grid at the block's M9 pins, so the
drop on the chip's grid down to those pins is not part of it.

Resistances
~~~~~~~~~~~

The figures are the kit's extraction rules, as sign-off uses them. The kit gives M8 and M9 no resistance, and
sign-off takes M7's sheet resistance for both, as we do here.

======== ================ ====================================== ===============
Layer    Kit figure       Shape in the grid                      Resistance
======== ================ ====================================== ===============
M1       1.268 ohm/sq     rail, 0.018 um                         70.4 ohm/um
M2       0.832 ohm/sq     rail, 0.018 um                         46.2 ohm/um
M5       0.463 ohm/sq     strap, 0.12 um                         3.86 ohm/um
M8       0.401 ohm/sq     strap, 0.288 um                        1.39 ohm/um
M9       0.401 ohm/sq     strap, 1.6 um                          0.25 ohm/um
V4       11.8 ohm/cut     2 cuts, M4 or M2 stack to M5           5.9 ohm
V5       11.8 ohm/cut     3 cuts in one column                   3.93 ohm
V6       8.2 ohm/cut      3 cuts in one column                   2.73 ohm
V7       8.2 ohm/cut      4 cuts in one column                   2.05 ohm
V8       6.3 ohm/cut      28 cuts, M8 strap under M9 strap       0.23 ohm
======== ================ ====================================== ===============

A via stack from M5 to M8 is therefore 8.71 ohm. The single-cut stacks of the earlier grid were 28.2 ohm. The cuts stand 0.08 um apart: at the grid builder's own pitch the stacks held four cuts on V5 and V6 as well (7.05 ohm), but the V6 cuts then broke the deck's 45 nm spacing (run r11b).

Where the stacks can stand
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stack crosses M6 and M7, and its pads must clear the reserved tracks. Reserved M7 tracks are 0.256 um
apart, which leaves 0.164 um for an M7 pad once spacing is kept, and reserved M6 tracks are 0.512 um apart,
which leaves 0.416 um for an M6 pad. The pads span the cut arrays, so:

- M5 straps are 0.12 um wide and centred midway between two reserved M7 tracks.
- M8 straps are 0.288 um wide and centred midway between two reserved M6 tracks. A 1.6 um M8 strap spans three
  reserved M6 tracks and gets no stacks at all, which is why the earlier grid had only 460 stacks a net.
- Each stack holds one column of cuts. Its M7 pad is then 0.032 um wide and stays on the middle track
  between two reserved M7 tracks, and its M6 pad is 0.054 um long. A second column gives 4.55 ohm but an M7
  pad 0.12 um wide, which closes all three free tracks of that space to signals.
- The grid builder refuses any via that would touch a reserved track. Its failed-via report lists only 88 M4-to-M5 vias
  of the last VSS strap over the two east-most buffer macros (x = 275.3 um), which meets the core's edge; the
  macros' other straps join those bars.

The macros do not sit on the 0.256 um step of the reserved M7 tracks, so each macro has a grid of its own whose
straps are placed from that step rather than from the macro's edge.

The grid
~~~~~~~~

=============================== ========================= ==================================================
Level                           Width, pitch of one net   Joins
=============================== ========================= ==================================================
M1 and M2 rails                 0.018 um, every row       M5 straps through V1 to V4
M5 straps, core                 0.12 um, 5.376 um         M8 straps through M5 to M8 stacks
M5 straps, over each macro      0.12 um, 2.048 um         the macro's M4 bars, and M8 straps through stacks
M8 straps                       0.288 um, 5.12 um         M9 straps
M9 straps and pins              1.6 um, 10.24 um          the chip
=============================== ========================= ==================================================

The two nets alternate on every level, 1.024 um apart on the M5 straps over the macros and 2.56 um apart on M8.
M8 and M9 carry no signals, so their denser straps cost no routing. The stacks and the M5 straps over the
macros do cost routing on M5 to M7.

Budget
~~~~~~

We share the 17.5 mV between the levels as below, and check each share against a buffer macro (12.4 mA) and
against cells at twice the average current density (3.6 uA/um2). A strap fed at both ends of a span L with a
uniform current i per unit length drops i r L²/8 at the middle.

=================================== ========= ======== ====================== ======================
Part                                Budget    Budget   Buffer macro estimate  Cells estimate
=================================== ========= ======== ====================== ======================
Rails and pins (M1, M2, V1 to V4)   2.0 mV    0.29%    0.5 mV                 0.2 mV
M5 straps                           2.0 mV    0.29%    1.2 mV                 0.3 mV
M5 to M8 stacks                     4.5 mV    0.64%    4.1 mV                 0.9 mV
Mesh (M8, V8, M9)                   4.5 mV    0.64%    3.1 mV                 0.4 mV
Margin                              4.5 mV    0.64%
Total                               17.5 mV   2.5%     8.9 mV                 1.8 mV
=================================== ========= ======== ====================== ======================

For a buffer macro:

- Pins. The macro has 44 M4 bars on each net and four straps of each net cross them, so 176 two-cut V4 vias
  (0.034 ohm) pass 12.4 mA for 0.4 mV. The analysis ties the bars of a pin together, and the current crowds
  towards the stacks, so we allow 0.5 mV.
- M5 straps. Each of the four straps carries 3.1 mA spread over 33.6 um, 92 uA/um, between stacks 5.12 um
  apart: 92 uA/um x 3.86 ohm/um x 5.12² um² / 8 = 1.2 mV.
- Stacks. Four straps under 6.6 M8 straps of the net give 26 stacks, 0.47 mA each, and 0.47 mA x 8.71 ohm =
  4.1 mV.
- Mesh. An M8 strap over the buffer row takes four stacks of each macro in every 12.53 um column, 151 uA/um,
  between M9 straps 10.24 um apart: 151 uA/um x 1.39 ohm/um x 10.24² um² / 8 = 2.8 mV. Each V8 array then
  passes 1.55 mA for 0.35 mV. M9 is the source.

For the cells at 3.6 uA/um2:

- A rail takes 0.97 uA/um and M1 and M2 in parallel are 27.9 ohm/um, so a 5.376 um span drops 0.1 mV, and the
  V1 to V4 stack under each M5 strap (about 20 ohm, 5 uA) 0.1 mV.
- A core M5 strap takes 19.4 uA/um, 0.25 mV over a 5.12 um span, and each of its stacks 99 uA, 0.9 mV.
- An M8 strap takes 18.5 uA/um, 0.34 mV over a 10.24 um span, and V8 adds 0.04 mV.

The margin covers the local peaks of cell current, the cells that share M8 straps with the macros, and the
macros of the rule table, whose current density is a third of a buffer macro's.

Results
~~~~~~~

We compared grids with OpenROAD's analyze_power_grid on the placed database, with the instance powers of run
r07's sign-off and its layer resistances, fed at the M9 pins as sign-off feeds them.

=================================================== ============= ============= ==========================
Grid                                                VDD worst     VSS worst     Worst node
=================================================== ============= ============= ==========================
Run r07: single-cut stacks, M8 every 20.48 um       244.9 mV      220.0 mV      g_bank[0] macros
Two-column stacks, M8 every 2.56 um, M9 10.24 um    9.6 mV        9.7 mV        g_bank[0].g_col[7], [1]
As above, with M5 straps over each macro            4.3 mV        4.3 mV        g_bank[0].g_col[2], [1]
As above, M8 every 5.12 um                          7.9 mV        7.0 mV        g_bank[0].g_col[2], [1]
As above, core M5 every 10.752 um                   7.9 mV        7.5 mV        cells at a row end, x 69 um
M8 every 5.12 um, one-column stacks (chosen)        9.2 mV        8.1 mV        g_bank[0].g_col[2], [1]
=================================================== ============= ============= ==========================

M8 every 2.56 um halves the drop but doubles the stacks, to about 4,500 a net, each a pad on M6 and M7 in the
way of signals. Core M5 straps every 10.752 um leave the rail ends beside the rule table 10 um from a strap.

Sign-off's ``ir`` check alone, on trial layouts of each grid before the second RTL freeze, gave the following figures; runs r10 to r12 give the figures of later layouts. It feeds each net over its 27 M9 pin
shapes.

=================================== ================= =================
Trial layout                        VDD               VSS
=================================== ================= =================
Two-column stacks                   7.94 mV (1.13%)   8.16 mV (1.17%)
One-column stacks (chosen)          9.25 mV (1.32%)   8.11 mV (1.16%)
=================================== ================= =================

The worst nodes of the chosen grid are the pins of g_bank[0].g_col[2] on VDD and of g_bank[1].g_col[1] on VSS.
The worst cell is 5.5 mV on VDD and 7.9 mV on VSS, at clock buffers just above the buffer macros (y 71.6 um),
which share their M8 straps with the macros. The average drop is 0.8 mV.

On the final layout (run r12, commit d7c7033), with three-cut stacks and the macros' first strap 2 um from
their west pins (a strap fewer on some macros, so that the ECO route closes at those pins), the voltage files of
sign-off's IR check give 13.1 mV (1.88%) on VDD and 8.8 mV (1.25%) on VSS, at the frame buffer.

Release 1.1: suspend and resume
-------------------------------

Release 1.1 adds the suspend and resume opcode of the interface notes as a functional ECO on the routed database of release 1.0. The change is the patch ``eco/suspend.patch`` to the RTL and the testbench, which the build applies to a copy of ``rtl/`` and ``tb/``, so that release 1.0 still builds from the unchanged sources.

State. The suspended state is one flip-flop, ``u_rule_table.rules_suspended``, in the generator domain beside the rules' valid flags. ``config_decoder`` decodes opcode 0x03 in the first stage of ``rx_port``, in the same cycle as a rule write or clear, and the flag is written at the edge that ends that cycle. A generator reset clears it through the domain's synchronized reset, and a port reset does not reach it. No new clock crossing is needed.

Read point. The flag is read in the cycle after the rule read, in the parser's rule decode, where the rule's valid flag, enable bit and reserved bits form the rule's apply bit (``rule_now.apply``). A suspended rule has its apply bit cleared there, so every later stage treats the frame as one whose rule is not enabled.

Order. A frame's rule is read when its first beat is in the first stage, and the parser decodes it one cycle later. A configuration packet and a first beat are never in the first stage in the same cycle. For a suspend packet in cycle t, the flag changes at the edge that ends cycle t. A frame whose first beat was in the first stage in cycle t - 1 is decoded in cycle t and reads the old value. A frame in cycle t + 1 or later is decoded in cycle t + 2 or later and reads the new one. The frame right before the packet and the frame right after it are therefore ordered as they are on the link, as rule writes are.

Cone. Synthesis of the patched RTL gives one new register and changes the next state of two: the apply bit held with a frame's first beat (``u_header_parser.held_rule[84]``) and the apply bit of parser stage 1 (``u_header_parser.u_stage1.data_out[963]``). ``scripts/eco_patch.py`` copies the fan-in cones of these three registers from that netlist into the routed database, back to register outputs, macro outputs and ports. Where a cone's net that does not read the new register equals a net of the released layout, the layout's net is used instead of a copy. Random words propose such a match, and it is taken only when the two nets agree on every combination of the leaves that they read, simulated whole for up to 18 leaves. A wider net is copied. Random words alone had matched the reset ANDed with the decode of opcode 0x03, a function of 33 inputs, to the reset, and the equivalence proof refused that patch. The cone is then 22 gates and the new scan flip-flop: the decode of opcode 0x03 with its byte count and reserved bits, the flag's next state, and the OR tree of the rule's reserved bits with the new apply term. It leaves eight gates of the old cone with no load (three OR5, an OR4, an AO32, a NOR2 and two inverters), which are removed. The cone's cells and the nets that lost a load make 56 nets, which are routed again with every other cell locked in place.

Scan. The new flip-flop takes the clock leaf, scan enable and chain position of the nearest register on an ungated ``gen_clk`` leaf, and is stitched just before it, so its chain grows by one register. The chain lengths are in the integration notes.

RTL freeze
----------

The RTL is frozen at commit 8060104. That change gave the rule's reserved bytes 10 to 23 a function (the frame selection of the interface notes), because sign-off's RTL synthesis dropped the third rule macro, whose bits nothing read (run r07); it is recorded in run r09. The freeze before it, at commit 4f827d2, wrote two fields of the parser's stage record in the other order, to avoid a Verilator fault that the bench's random tunnel frames showed, and left the netlist unchanged. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and is recorded in ``runs/`` with that reason. The outline above is fixed from the first freeze and is unchanged by the second.

Release 2.0: the derivative ``fault_injector_deep``
---------------------------------------------------

Release 1.1 holds 16 frame entries in flip-flops, so a run of short frames behind a jumbo fills the entries while the buffer still has room (review case R2-1). The derivative holds one frame entry for every buffer beat, in macros. Every stored frame holds at least one beat and frees its entry no later than its beats, so buffer space is then the only limit on stored frames. Its function, ports, clocks, modes, port budgets and rules are those of release 1.1. It is its own level beside releases 1.0 and 1.1, built from ``deep/design.json``: the units that it changes are in ``deep/rtl/``, and every other unit is the release's own file in ``rtl/``.

===================================================== ================================================================================
Unit                                                  Change
===================================================== ================================================================================
``descriptor_store``                                  Replaces ``descriptor_fifo``: 256 entries in eight ``fakeregfile_128x64`` macros
``rx_port``                                           Counts frames against 256 entries instead of 16
``egress_reader``                                     The flush waits until no entry is left unpopped, prefetched or not
``fault_injector``                                    Instantiates the store, and release 1.1's suspend flag
``config_decoder``, ``rule_table``, ``header_parser`` Release 1.1's opcode 0x03, as ``eco/suspend.patch`` makes it for the ECO
===================================================== ================================================================================

Frame entries
~~~~~~~~~~~~~

The descriptor of release 1.0 is 302 bits. Of these the port side never reads 31 bits (the start address, the truncate or pad length and bit 0 of the nine write offsets, which is always 0), and the nine write valid bits equal the OR of each write's two byte enables, because the builder clears every field of an unused write. The remaining 262 bits hold the edited length (14 bits), which the port side can recompute from the stored length, and the realignment fields, where an insert or delete uses the position and count (15 bits) and a truncate or pad uses only the length (14 bits). Sharing one field between the two and recomputing the edited length leaves 248 bits, so an entry fits four 64-bit columns and the store takes eight macros, 27 in the block.

============== ==== ===============================================================================
Field          Bits Content
============== ==== ===============================================================================
``beats``      8    Beats stored, 1 to 144
``last_bytes`` 6    Bytes in the last stored beat, 0 meaning 64
``op``         3    Realignment operation
``shape``      15   ``{position, count}`` for an insert or delete, the length for a truncate or pad
``writes``     216  Nine writes of 24 bits: offset / 2 (6), byte enables (2), value (16)
(unused)       8    Written as zero, bits 63:56 of column 3
============== ==== ===============================================================================

On the port side the edited length is the received length ``64 x (beats - 1) + last_bytes`` (or ``64 x beats`` when ``last_bytes`` is 0) plus the count for an insert and less the count for a delete, the stored length field for a truncate or pad, and the received length otherwise. This equals the builder's figure, because the builder clips a delete's count at the frame end before it computes the edited length.

Write side. The entry is written into its macro (address bit 7 selects the bank, bits 6:0 the word) on the ``gen_clk`` edge that writes the frame's last beat into the buffer, and the 9-bit Gray write pointer moves on that same edge, as the FIFO's did. The two-flop synchronizer leaves more than one port cycle between the macro write and the first read that the synchronized pointer allows. The Gray read pointer returns to the generator side for the entry count that ``rx_port`` adds to the frames in flight.

Port side. A fetch pointer names the next entry to load. The macros are given, in every port cycle, the address that the fetch pointer will hold after the next edge, so the read data always belongs to the entry under the fetch pointer and an entry can be fetched in every cycle. The read is the macro read, the bank multiplexer and the entry registers of a three-entry prefetch FIFO, with nothing else on that path. An entry is fetched while the synchronized write pointer is ahead of the fetch pointer and the FIFO has room by its registered count. The egress reader pops the FIFO's head, and the read pointer that returns to the generator side moves at the pop. Back-to-back one-beat frames pop one entry per port cycle, with one entry in the FIFO.

Resets. A port reset alone clears the prefetch FIFO and sets the fetch pointer back to the read pointer, which it keeps, so the prefetched entries are fetched again. In release 2.0 the flush after either reset pops every entry up to the generator side's committed write pointer, one per cycle, as the FIFO's pointer was stepped, and the egress reader waits until no entry is left unpopped (``desc_pending``), whether prefetched or not. The entries themselves are never cleared, and the macros' outputs are used only behind the FIFO's count. The pointers are zeroed only while both domains are in reset.

Latency
~~~~~~~

Counted as in the table of release 1.0, from the ``gen_clk`` edge that writes a frame's last beat to the ``port_clk`` edge at which the MAC takes its first beat, with no frame ahead and the worst clock phase:

====== ======================================================================== ============
Edge   Event                                                                    Port cycles
====== ======================================================================== ============
G0     last beat written, entry written into its macro, write pointer moves     0
E0     pointer out of the two-flop synchronizer, worst phase; the macros        3
       sample the head address at this edge
E1     entry register of the prefetch FIFO loads through the bank multiplexer   4
E2     entry popped, read address and shift copies registered, buffer read      5
E3     buffer bank mux register (the beat prefetch FIFO passes through)         6
E4, E5 rewrite, two stages                                                      8
E6, E7 realigner rotation, two stages                                           10
E8     tx register, ``tx_valid`` rises                                          11
E9     the MAC takes the beat                                                   12
\      a delete needs one beat of lead, so beat 1 must arrive first             13
====== ======================================================================== ============

The macro read adds one port cycle against release 1.0 and nothing else moves. The goal is 14. The bench's latency run measures 11 port cycles, and 12 with a delete in beat 0, in every one of the 16 phase bins (release 1.0 measures 10 and 11). The table's E0 is the bound for the worst phase, which the bench's count from the write edge does not reach.

The edited length is recomputed between the FIFO's head and the egress reader's frame parameters (an adder of 14 bits and a multiplexer), which the pop path of release 1.0 did not have. That path now starts at the prefetch FIFO's registers instead of the FIFO's 16-way read multiplexer.

Planned size
~~~~~~~~~~~~

The plan expected about 4,800 flip-flops of entries and their read multiplexer, about 2,000 um2 of standard cells, to leave, and eight macros of 281 um2 each to arrive. The derivative's first synthesis (commit b93ea95) gives 92,018 cells, 29,777 of them registers, in 23,204 um2, of which 8,668 um2 is the 27 macros and 14,536 um2 standard cells. Against release 1.0 that is 5,283 cells and 3,597 registers fewer, 1,287 um2 less of standard cells and 2,201 um2 more of macros. The flat run of release 1.0 had already removed the 496 entry bits that the port side never reads, so fewer registers leave the flat count than the unit runs below show. The cell ceiling of 100,000 stands.

We synthesized each changed unit as its own top, for both releases, with the flow's synthesis script, each unit's clocks at their periods and no other constraint. These runs time the unit ports differently from the unit runs of release 1.0 above, so their counts differ from that table by up to 3%. The two columns are comparable with each other.

===================================================== ======== ========= ======== =========
Unit                                                  1.0 regs 1.0 cells 2.0 regs 2.0 cells
===================================================== ======== ========= ======== =========
``descriptor_fifo`` (1.0), ``descriptor_store`` (2.0) 4,877    7,493     849      2,101
``rx_port``                                           2,317    4,492     2,317    4,455
``egress_reader``                                     2,558    5,254     2,558    5,245
``header_parser``                                     11,572   29,314    11,572   29,621
``rule_table``                                        257      867       258      856
``config_decoder``                                    0        235       0        242
Flat synthesis                                        33,374   97,301    29,777   92,018
===================================================== ======== ========= ======== =========

The store's 849 registers are the three prefetch entries (744), the pointers and their synchronizers. Its cells include the eight macros. The other units are unchanged from release 1.0, apart from the 1.1 change in the parser, rule table and decoder.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

``flow/outline.py`` derives the derivative's outline from its first synthesis into ``flow/outline_deep.tcl``, with the rules of release 1.0: 48% starting utilization with every register counted as its scan flip-flop and padding not counted, a rectangle of 1.1:1 less a northeast notch of a quarter of its area, and the same core margin and pin edges.

======================= ==================== ====================
Item                    Release 1.0          Release 2.0
======================= ==================== ====================
Cells as scan flops     17,883 um2           16,707 um2
Macros                  6,601 um2 (19)       8,848 um2 (27)
L-shaped core           51,008 um2           53,265 um2
Die (bounding box)      277.83 x 252.99 um   283.77 x 258.39 um
Notch (northeast)       136.728 x 124.2 um   139.752 x 126.9 um
Starting utilization    48.0%                48.0%
======================= ==================== ====================

Every unit keeps its place from release 1.0. The eight entry macros stand unrotated as a block of four columns of two (bank 0 below bank 1, column c holding entry bits 64c to 64c+63) at the west end of the northwest quadrant, above the west band, at x 6.3 to 52.2 um and y 181.4 to 249.6 um. Their pins face west into 4 um channels. The block lies between ``descriptor_builder`` in the west band, which writes it, and ``egress_reader`` in the northwest quadrant, which reads it, and away from the frame buffer's read data, which crosses from the strip above the buffer macros to the egress reader further east. ``flow/macros.tcl`` finds the entry macros by master and the ``u_descriptor_store`` prefix.

We tried three places with a global route before the RTL freeze (run r19). A row of all eight across the south side of the northwest quadrant, the place that review finding D-2 warns against, routed without overflow but quadrupled the share of crowded gcells (over 80% of capacity) on the buffer's read crossing, 2.88% against 0.64%. The same block 62 um further east cost 43 ps of port-side slack. The west end was kept.

Clocks. Each entry macro is a sink of both trees, ``wclk`` on ``gen_clk`` and ``rclk`` on ``port_clk``. ``flow/macro_clocks.tcl`` groups the macros' clock pins by net and master, and puts the entry macros in groups of their own, so they get a driver and leaves of their own on each clock, apart from the frame buffer's. Grouped with the buffer, their mean x would pull the buffer group's driver and leaves into the notch (review finding D-3). Every inserted clock buffer is kept inside the L-shaped core.

The entry groups' chain is chosen by the clock's skew with the macro pins: of chains of zero to three buffers from the nearest branch, the stage keeps the one with the least skew among those that leave the paths from the macros at least 20 ps of setup. The fixed lead of the other groups had left the entry macros' ``rclk`` 24 ps early with no chain buffer (run r19). The derivative's own layout settings (``flow/settings_deep.tcl``) also hold its clock trunk nets to M6 and M7 in detailed routing, mend the short clock spans that legalisation leaves after the tree stage, and read the constraints again once the extraction is loaded, so that the port budgets count from the register that sign-off takes as nearest the mean. A root buffer that the tree builder leaves within 10 um of its clock pin is moved halfway to its loads. The reasons are in run r21.

Power grid. Each entry macro gets the M5 straps of a buffer macro, and the grid is otherwise that of release 1.0. Sign-off charges each two-clock macro its Liberty power on the workload plus 3 mW (8.7 mW for a buffer macro), which is 12.4 mA on each rail at 0.7 V. An entry macro is the same macro with the same straps, and the block has two macros in each column, as the buffer does, so the estimate for a buffer macro above (8.9 mV of the 17.5 mV budget) holds for the entry block as well. The eight entry macros add about 70 mW to the block.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL (``deep/rtl/`` and the shared files that ``deep/design.json`` lists) is frozen at commit b93ea95, with its outline: a die of 283.77 x 258.39 um (bounding box) less the northeast notch of 139.752 x 126.9 um, an L-shaped core of 53,265 um2 and a starting utilization of 48.0% (``flow/outline_deep.tcl``). Its first full pass (run r19) was built from that RTL. A later change to it needs a reason from a sign-off report, a review finding or a failing test, and is recorded in ``runs/`` with that reason.

Release 2.1: overlapping resets
-------------------------------

Release 2.1 is a functional ECO of release 2.0 on 2.0's final routed database (level ``fault_injector_deep_eco1``). The change is ``eco/reset_overlap.patch`` to the derivative's RTL and bench, which the build applies to a copy of ``rtl/`` and ``deep/``, so that release 2.0 still builds from its unchanged sources.

Fault. Each side of releases 1.0 to 2.0 zeroes its crossing pointers while its own synchronized reset and its synchronized copy of the other pin are both low. An overlap that holds an edge of only one clock is seen by one side and missed by the other, and the flush then steps the read side across the wrap. Run r25 traced three RTL causes on the overlap cases: the one-sided zero (review case RS-1), the egress reader's read position taken from the buffer read pointer at the edge that zeroes it, and, in release 2.0 only, entries fetched against the old write pointer when the port side leaves a joint reset first, which the flush left in the prefetch FIFO to be sent as frames. The first two reopened ``rx_ready`` up to 530 port cycles after the later release, and the third sent frames that were never offered.

Design. The generator side decides, and the port side follows through the handshake. The generator side's pointers (the entry write pointer, the buffer write pointer and the committed buffer pointer) are zeroed as before, while its domain sees both resets. Every reset of either domain ends in a flush, and in the flush the port side no longer steps its read pointers up to the generator side's. While ``egress_reader`` is in its ``DISCARD`` state (``flush_load``), it loads the buffer read pointer from its read position, which holds the committed buffer pointer that travels with the request, and ``descriptor_store`` loads its read and fetch pointers from the synchronized entry write pointer and clears its prefetch FIFO. After every flush the port side's pointers are therefore copies of the generator side's, whatever each side did at the reset, no flush steps any entry or beat, and no prefetched entry survives it.

A flush must also follow every reset. In releases 1.0 to 2.0 the port side answered any request that it saw while a flush was pending. A generator reset of about 2 ns during a port reset's flush withdraws the request, but the port side still saw it when ``gen_alive`` returned, answered it with a one-cycle acknowledge that the generator side could miss, and cleared its pending flag, so the generator side's own request was never answered and ``rx_ready`` stayed low until the next reset (review finding R21-1). The port side of ``flush_control`` now answers only a request that it has seen low since its last reset indication (``request_armed``, cleared while ``port_rst_n`` or ``gen_alive`` is low). The request, the acknowledge and the descriptor hold all use the armed request. The port side keeps its own pointer reset, so that every crossing pointer has a known value after both resets together, in the four-state reset run and after scan, and at power-up both sides are zeroed and the flush loads zero.

=========================================== ======================================================= ==========
Register                                    Loaded in the flush with                                Bits
=========================================== ======================================================= ==========
``u_descriptor_store.read_pointer``         the synchronized entry write pointer, decoded           9
``u_descriptor_store.read_gray``            the synchronized entry write pointer                    9
``u_descriptor_store.fetch_pointer``        the synchronized entry write pointer, decoded           9
``u_descriptor_store.fetch_gray``           the synchronized entry write pointer                    9
``u_descriptor_store.u_prefetch`` pointers  cleared                                                 6
``u_egress_reader.buffer_read_pointer``     the read position, which holds the committed pointer    9
``u_flush_control.request_armed``           new port_clk register: set by the request seen low      1
=========================================== ======================================================= ==========

One-step loads. The synchronized entry write pointer is read only once the request has passed its synchronizer. The generator side raises the request only from ``DRAIN`` with ``drained`` high, and a push needs the frame's last beat in the pipeline's last stage, so ``drained`` is low in the cycle of any push. The write pointer therefore stands still for at least one ``gen_clk`` cycle before the request rises and until the acknowledge returns. Both pass two-flop synchronizers whose paths the 900 ps maximum delay bounds, so the synchronized pointer has settled when the request is seen, and the load comes at least two port cycles later (``SEND``, ``DRAIN``, ``DISCARD``). The committed buffer pointer is handshake-qualified as in release 2.0. The port side's Gray read pointers may jump at the load (``u_frame_buffer.read_gray`` one edge after the buffer read pointer), and the generator side reads them only for its admission credit. It admits nothing from a reset until it has seen the acknowledge rise and then fall. Both Gray copies have settled at the port side before the acknowledge rises, and the acknowledge falls only after the request has been withdrawn and seen, several cycles later, so they have settled in the generator domain before they are used.

Outside the flush, a port-side zero still leaves the read position at the buffer read pointer's old value, and the buffer read pointer steps towards it while the port side waits for the request (review finding R21-4). The generator side admits nothing then, and the flush's load overrides it, so it is left as it is.

Cone. Synthesis of the patched RTL gives one new register, ``u_flush_control.request_armed``, and changes 93 registers: the 51 loaded in the flush (named in ``eco/reset_overlap.changes`` with the lines that change them), ``port_acknowledge``, and 41 registers of the egress reader whose next state reads the descriptor hold through ``desc_valid``. Seven clock gate enables of the egress reader's frame and write queues read it as well. ``scripts/eco_patch.py`` copies the fan-in cones of these pins into release 2.0's routed database as for release 1.1, with the layout's own nets wherever a cone net is proved equal to one: 456 gates. Copied as they stand, they miss setup by 395 ps, so ``flow/eco_repair.tcl`` sizes and buffers the cone alone on the release's extraction, with every released cell and net held. Where the cone hangs four or more loads on a net of the layout, those loads first get a buffer of their own (36 nets), because the held driver was sized for its old loads. The ECO then adds 495 cells (456 gates, 36 buffers, 2 repair buffers and the new register), removes the 245 gates of the old cones that are left with no load, moves no cell of the release, and routes again the nets that the added and removed cells touch (1,109). The new register takes the clock leaf, scan enable and chain position of the nearest register on an ungated ``port_clk`` leaf, so ``port_clk`` chain 11 grows by one.

Bounds. The flush now takes a fixed number of cycles. On the overlap cases of run r25, folded into the bench's two reset runs, ``rx_ready`` returns 17 to 21 port cycles after the later release, against 300, and every case passes.

Release 2.2: macro clock gating
-------------------------------

Release 2.1 draws 280.9 mW on the workload at TT (run r27), and its 27 macros take 223.2 mW of it (same run). The
macro models charge 1.345 pJ on every edge of a macro clock pin, whether or not the macro is enabled, and all 51
macro clock pins of release 2.1 run free. Release 2.2 stops each macro clock while its macros are not accessed, and
mends the span lengths, the L4 coverage and the link gates (section Mends). Its ports, pins, outline, macro
placement, power grid, clocks, modes, port budgets and rules are those of release 2.1, so it replaces 2.1 on the
chip with no change around it.

The level ``fault_injector_low_power`` is built from ``lp/design.json``. Its make include ``lp/lp.mk`` copies
``rtl/``, ``deep/rtl/`` and ``deep/tb/`` and applies ``eco/reset_overlap.patch``, ``lp/clock_gating.patch``,
``lp/span_lengths.patch`` and ``lp/link_gate.patch`` to the copy in that order, so that releases 1.0 to 2.1 still
build from their unchanged sources. The clock gating patch touches ``frame_buffer``, ``descriptor_store`` and
``rule_table`` and no bench file.

A gate in front of every macro clock pin changes the clock tree, so release 2.2 is not an ECO. It is laid out anew
from synthesis on release 2.0's floorplan, macro placement, pins and grid (``flow/outline_deep.tcl`` and
``flow/settings_deep.tcl``). Its sign-off configuration has a frozen table against release 2.1's final DEF, which
keeps the ports, pins, pin order, outline and M8, V8 and M9, to show that the block drops in.

Gates
~~~~~

Every macro clock pin is fed through ``clock_gate`` (the kit's integrated clock gate, test enable on
``scan_enable``), one gate for each group of macros that is always accessed together. Each enable comes from its
gate's own clock domain, so no crossing is added.

=================================================== ============ ============ ======================================================
Gate                                                Clock        Macros       Enable
=================================================== ============ ============ ======================================================
``u_frame_buffer.g_bank[0].u_write_gate``           ``gen_clk``  8 (``wclk``) ``write_enable & (write_address[7] == 0)``
``u_frame_buffer.g_bank[1].u_write_gate``           ``gen_clk``  8 (``wclk``) ``write_enable & (write_address[7] == 1)``
``u_frame_buffer.g_bank[0].u_read_gate``            ``port_clk`` 8 (``rclk``) ``buffer_read_enable & (buffer_read_address[7] == 0)``
``u_frame_buffer.g_bank[1].u_read_gate``            ``port_clk`` 8 (``rclk``) ``buffer_read_enable & (buffer_read_address[7] == 1)``
``u_descriptor_store.g_store_bank[0].u_write_gate`` ``gen_clk``  4 (``wclk``) ``push & (write_pointer[7] == 0)``
``u_descriptor_store.g_store_bank[1].u_write_gate`` ``gen_clk``  4 (``wclk``) ``push & (write_pointer[7] == 1)``
``u_descriptor_store.g_store_bank[0].u_read_gate``  ``port_clk`` 4 (``rclk``) ``(fetch_address[7] == 0) & read_again``
``u_descriptor_store.g_store_bank[1].u_read_gate``  ``port_clk`` 4 (``rclk``) ``(fetch_address[7] == 1) & read_again``
``u_rule_table.u_macro_gate``                       ``gen_clk``  3 (``clk``)  ``chip_enable`` (``read | rule_write``)
=================================================== ============ ============ ======================================================

In the entry store ``read_again`` is the OR of ``drained``, ``fetch``, ``flush_load``, ``flush_loaded`` and the two
resets. ``drained`` is high while the fetch pointer equals the synchronized write pointer, and ``flush_loaded`` is
``flush_load`` one port cycle later. The frame buffer's older ``u_read_gate`` clocks its read register and is
unchanged.

The buffer's read enable is the egress reader's ``buffer_read_enable``, a register that is high in its ``SEND`` and
``DRAIN`` states, so the read clock of the bank under the read address runs in each such cycle, whether or not a
beat is read, and the other bank's read clock stops.

Why a stopped clock is safe
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both macro models hold their read data while the clock is stopped, as they do with the enable low, and a stopped
write clock writes nothing. A gate must therefore be open at every edge at which its macros write or must sample an
address anew.

Held read data. A read is decided only in a cycle with ``buffer_read_enable`` high, so the read edge always clocks
the bank under the read address. The read register takes the bank's data in the next cycle through its own gate,
and the macros hold that data even if their clock stops after the read edge. Reads across the bank boundary work as
in release 2.1.

Entry store while drained. On the workload the port side drains the store, so the fetch pointer usually reaches an
entry's address before the generator side writes the entry. The entry and the Gray write pointer change on the same
``gen_clk`` edge, and the two-flop synchronizer shows the new pointer more than one port cycle later. While the
store is drained the read gate of the bank under the fetch address stays open, and the macros read that address
again on every port edge. The edge at which the synchronized pointer moves therefore samples the entry after its
write, and the fetch in the next cycle loads it into the prefetch FIFO. The gate closes only while entries are
waiting and the prefetch FIFO is full. The entry under the fetch pointer was then sampled at the fetch edge that
moved the pointer to it, no earlier than the edge at which the synchronized pointer showed the entry, and the
macros hold its data until the next fetch.

The first gate condition opened the read gate only when the fetch address changed. The macros sampled address A at
the fetch edge before entry A was written and the gate then stayed closed while the address held, so the FIFO
loaded the old word, and the frame left with the count and edit of the frame 256 entries earlier, or with unknown
bits after power-up (review finding LP-1). Gating the read to the cycle after the synchronized pointer moves is
also safe, but it adds one port cycle to the first-beat latency. The worst case with a delete in release 2.0's
latency table then reaches 14 port cycles, the goal itself, so it was rejected.

Flush load. Release 2.1's flush loads the fetch pointer from the synchronized write pointer in every cycle of the
egress reader's ``DISCARD`` state (``flush_load``) and clears the prefetch FIFO. ``flush_load`` is not an input of
the address multiplexer in front of the macros, so in a load cycle the macros are given the old address, and they
see the loaded address only in the next cycle. The gate is open in every load cycle, and ``flush_loaded`` holds it
open in the cycle after the last one, when the macros sample the loaded address. The store is normally drained then
as well, since the generator side holds its write pointer during a flush, but the gate does not rely on it.

Resets. While the port reset is asserted the address multiplexer gives the macros the read pointer, and while the
pointer reset is asserted it gives address 0. The gate is open in both cases, so in the first cycle after either
reset the macros already hold the entry under the fetch pointer. A generator reset alone ends in a flush, which the
flush load covers. The buffer and rule gates need no reset term, because no read is decided while their domain is
in reset.

Scan. The test enable of every gate is ``scan_enable``, so in shift every macro clock runs as in release 2.1. In
capture ``scan_enable`` is low and each gate acts on its functional enable. The macros are not on the chains, so
shift and the first capture after it are unchanged.

Four-state run. ``flush_loaded`` is reset by the port reset, and the other terms of the enables are registers that
a reset sets, the read pointers that the pointer reset zeroes, or the reset inputs. Every gate enable is therefore
known from the end of the power-up reset, which the four-state reset run checks.

Rule macros. Their chip enable is ``read | rule_write``, and it also opens the gate, so every access is clocked. A
rule write and a frame's rule read never share a cycle. A rule read in the cycle after a rule write is clocked and
returns the new word. The parser takes the read data in the cycle after the read, while the macros hold it.

Power estimate
~~~~~~~~~~~~~~

At 1.345 pJ on each edge a macro clock pin costs 2.69 mW on ``gen_clk`` and 2.86 mW on ``port_clk``, 141.3 mW for
the 51 pins. The 3 mW and 2 mW that sign-off adds for each two-clock and rule macro (78 mW) do not change with
gating. The workload carries 514 frames and 64 configuration packets in 20,003 beats, about 2,450 bytes or 38 beats
a frame, so an entry or a rule is accessed about once in 38 cycles and the store is drained most of the time.

==================== ==== =========== ============= ==========================================================
Group                Pins Release 2.1 Release 2.2   Clocked
==================== ==== =========== ============= ==========================================================
Buffer writes        16   43.0 mW     21.5 mW       one bank, on the cycles that write it
Buffer reads         16   45.8 mW     22.9 mW       the bank under the read address, in ``SEND`` and ``DRAIN``
Entry writes         8    21.5 mW     about 0.3 mW  one bank, on each push
Entry reads          8    22.9 mW     about 11.4 mW the bank under the fetch address, while drained
Rule macros          3    8.1 mW      about 0.3 mW  each rule read or write
All macro clock pins 51   141.3 mW    about 56.4 mW
==================== ==== =========== ============= ==========================================================

That is about 85 mW less, or about 196 mW for the block. The goal is ``power_mw`` at most 215 on sign-off's
workload, whose activity counts clock pins, so a stopped clock counts. The static IR drop falls with the power,
most at the frame buffer. These figures are estimates, because the macros have no characterized power. The measured
figures of release 2.2 are in its run records and in the README.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

A gate's enable is checked at the gate's own clock pin. The clock reaches a macro pin through the gate and a leaf
buffer, so this check comes earlier than the macro's own input checks by those two delays, and the latch-based
gate adds its setup on top. The enables are the following.

- The buffer's read enable is ``buffer_read_enable`` and bit 7 of the read position, both registers of the egress
  reader. It has no path from the realigner's pop or its held-over byte count, so the one-cycle loop of the pop is
  not lengthened (review finding LP-3).
- The entry read enable comes from the fetch decision (the synchronized write pointer against the fetch pointer,
  and the prefetch count) through the bank bit of the address multiplexer, the logic that also drives the read
  address. That address had +179.9 ps of setup at SS in release 2.0 (run r21), which leaves room for the earlier
  check.
- The write enables and the rule macros' chip enable are the enables that the macros already took.

Sign-off reports these checks as the gating items of its slack check, and the one that decides is the functional
mode at the slow corner. The slack of each layout is in its run record.

Clocks of the gated macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/macro_clocks.tcl`` builds the macro clocks as in release 2.0. Before the tree is built it takes every macro
clock pin off its net. A pin that a gate drives is grouped by the gate's input clock, and the gate is taken off the
clock with its macros. The groups are therefore those of release 2.0, and the frame buffer's two banks are one
group on each clock.

After the tree each gate is sized up (``ICGx5``) to drive its own leaves, one leaf buffer for each of its macro
pins, and stands above its stack at its macros' mean x, in the row of the leaves, with a buffer beside it. The
second gate of a group stands 3 um further east. So both banks' gates and leaves stay above the stack, and the upper
bank's leaves keep the extra buffer that matches them to the lower bank, which is reached down a 37 um pin channel.

A gated group's chain starts at the root buffer's output, and its first buffer, of the group driver's size, stands
beside the root buffer. Hung on the nearest branch, as the ungated groups are, the gated groups made the registers
on those branches up to 35 ps later, since the branch then carried the wire to the stack. The gate, its buffer and
the leaves make a gated branch longer than release 2.0's, and the frame buffer's write clock comes after the
registers' mean even with one chain buffer, so a target 25 ps before that mean can't be met for every group. Each
gated group's chain length is therefore the one that gives its clock the least skew over the registers and the
macro pins, among those that leave the paths from the macros 20 ps of setup, and it is chosen again once all
groups stand.

The buffer that the clock tree stage places beside every clock gate takes its driver's level but not its delay.
Release 2.2 sets a tolerance of 20 ps (``CLOCK_GATE_TOLERANCE`` in ``lp/lp.mk``): the registers behind each
register clock gate are then brought within it of their domain's mean, a late gate's buffer being fed from one
level higher and an early one getting buffers in front of it. Releases 1.0 to 2.1 set none, and their layouts are
unchanged.

Skew is held to 80 ps in each domain over the register and macro clock pins. The gate input and output nets are
clock nets above the leaves, so they route on M6 and M7 only, and the clock layer check counts them. The gate cell
has four signal pins (``CLK``, ``ENA``, ``SE`` and ``GCLK``), so the padding rule does not apply to it.

Mends
~~~~~

Release 2.2.1 mends four faults of release 2.1 in correct mode and one in the link gates (errata E-3, E-4 and E-7
give what the earlier releases do). Release 2.2 has all but the pads that wrap a length.

- Span starts (``lp/span_lengths.patch``). Each span carries a flag, set in the header parser's stage 6, that is
  high for the 802.3 length and the outer and inner IPv6 payload length. Stage 7's ``grows`` and the descriptor
  builder's ``span_pad`` compare the position with the span's start one bit wider, with the flag as the low bit, so
  an insert or pad at the first byte of those spans grows them and adds no logic level.
- L4 coverage (same patch, stage 7). The IPv6 packet's end moves with an insert at its payload's first byte. For TCP
  over IPv6 with the IPv6 header's first byte deleted, the coverage ends at the packet that starts at the delete
  position (its end plus 40 plus the payload length). A corrected span that an insert carries past 0xFFFF ends the
  coverage at its wrapped end. Both ends are computed beside the existing adders.
- Pads that wrap a length (``mend/pad_wrap.patch``). A pad that carries a corrected UDP length, IPv4 total length
  or IPv6 payload length past 0xFFFF ends the L4 coverage at e, the span's start plus the wrapped length, and that
  end depends on the frame length L, which the ingress learns only at the last beat. The wrap needs a pad longer
  than the span up to e, and e lies below L, so e lies below half of the 9,216-byte padded length plus the span's
  start, within beat 72. The checksum unit keeps a prefix store of 1,280 flip-flops: while beat b (3 to 72) is in
  its tree stage it writes the sum of beats 2 to b - 1 of the L4 tree whose coverage reaches past any frame, which
  takes every byte there, and it keeps each L4 sum after beats 0 and 1. The descriptor builder decides in stage 2,
  beside the corrected length's adder, which levels wrap to an end below L and which written fields lie below e.
  In stage 3 a wrapped level is summed from the store's entry for e's beat in place of the frame's sum, with only
  those fields. The store holds a frame's entries until the next frame's second beat is summed, after stage 3.
  The entry carries the kind of each wrapped level (UDP, IPv4 or IPv6) and the bytes of the inner checksum that the
  outer coverage takes when the inner level wraps (6 of the 8 spare bits of the four 64-bit columns).
- Before a flagged frame is popped, the egress reader reads e's beat, with the address taken to the macros from
  the descriptor without a register. Releases 2.0.1 to 2.2.1 derive e from the length write's offset and value;
  in releases 1.0.1 and 1.1.1 the descriptor FIFO's read multiplexer stands ahead of the reader, so the builder
  gives e's beat and the buffer writer stores its address (the frame's start plus the beat) in the entry. The reader
  sums the bytes from the coverage start to e, other than written fields, through a carry-save tree over the whole
  beat, and writes ~(~C + P) in place of the builder's checksum C, where P is that sum (a UDP result of zero is sent
  as 0xFFFF). In releases 2.1.1 and 2.2.1 the tree stops at four carry-save words as the beat arrives, and the
  checksum's tree takes them in the next cycle. A frame with one such
  level is popped one cycle later. When the inner level wraps and the outer checksum holds it, the inner beat is
  read first and the outer one next, the outer sum takes the inner checksum one cycle after it is final, and the
  frame is popped two cycles later. A flagged frame waits until the writes of the frames ahead have left the write
  queue, which holds its results.
- Link gates (``lp/link_gate.patch``). ``flush_control`` ANDs each link enable with ``reset_sample``, one flop that
  takes the pin at every edge. It shuts the gate at the first edge after a two-cycle reset whose fall a
  synchronizer's first stage took one edge late, and the synchronized copy shuts it at the second, the latest edge
  at which the domain's logic is reset. The flop can be metastable only in a cycle in which the pin or the
  synchronized copy is low, so its output never opens the gate by itself. Sign-off's crossing check takes no
  single-stage scheme, so both flops are listed as scheme ``other`` with that reason.

Verification
~~~~~~~~~~~~

- The bench is release 2.1's, locked before the change, with its 12 runs and their goals. It runs on 2.2's RTL and
  on its synthesized and final netlists. The latency run covers the 16 phase bins, and the stalls and
  ``buffer_full`` runs pace the MAC (LP-1 and LP-3).
- ``make reset-sim`` is the four-state reset run on the gated sources. ``make lp-sim-bad`` applies LP-1's first
  gate condition (``lp/bad/first_entry_gate.patch``) to a copy. The workload run must fail at its first frame, and
  the four-state reset run must send no frame after the power-up reset, because the unwritten entry's unknown
  wrap bits hold its pop.
- ``make lp-gate-check`` traces every macro clock pin of the final layout through repeaters to its group's gate,
  and the gate's clock to the right clock port. ``make lp-gate-check-bad`` must refuse release 2.1's final layout
  (0 of 51 pins pass) and a copy of 2.2's with one entry read pin moved onto the ungated ``port_clk`` net (50 of 51
  pass). CI runs it on the placed layout.
- ``make skew`` measures skew in each domain with the macro pins on the extracted final layout. Sign-off gives
  ``power_mw`` against the goal, ``macro_power_mw`` and ``clock_power_mw`` to compare with release 2.1, and the
  static IR drop, along with the gating slack and the frozen table above.
- ``make length-rules`` runs the model's ``length_rules`` vectors (``lp/vectors``: inserts and pads at the span
  starts, the deleted IPv6 first byte over TCP, lengths that an insert wraps) in the simulator, and
  ``make length-rules-bad`` must fail on them without ``lp/span_lengths.patch``.
- ``make length-wrap-pad`` runs the model's ``length_wrap_pad`` vectors (17 frames: pads that wrap a UDP length,
  an IPv4 total length over TCP and an IPv6 payload length over TCP, ends at odd bytes, at the frame's last byte,
  before the TCP header and among written fields, and both levels of a VXLAN tunnel). ``make length-wrap-pad-bad``
  must fail on its first frame without ``mend/pad_wrap.patch``. ``make length-wrap-beats`` runs the
  ``wrap_pad_beats`` vectors (70 frames whose wrapped end lies in each of beats 3 to 72, UDP and TCP over IPv4).
  The sign-off configuration runs all three as an extra bench, so that its coverage and mutants reach the prefix
  store and the beat read.
- ``make length-wrap-latency`` runs the model's ``wrap_pad_latency`` vectors (``lp/vectors``: pads that wrap the
  UDP length to an end at byte 442 and at byte 60 of a 542-byte frame, and at byte 60 of an 8,942-byte frame), each
  frame with no frame ahead and the MAC ready. ``scripts/check_latency_log.py`` then holds the run's worst
  first-beat latency to the ``LATENCY_LIMIT`` of the bench that ran it, and fails on a missing or unreadable
  latency line or a count other than three frames. ``make length-wrap-latency-bad`` must be refused on that limit
  with ``mend/bad/tail_pass.patch`` in place of the wrapped pad patch.
- ``make link-gate-sim`` runs ``tests/reset/link_gate_tb.sv``: resets of exactly two cycles falling 5 ps before
  an edge, with a synchronizer's first stage forced to its old value for that edge, on each side.
  ``make link-gate-bad`` must fail on the sources without ``lp/link_gate.patch``.
- ``make flush-gap-sim`` runs a port reset followed 1.0 to 2.0 ns after its release by a generator reset (480
  runs, erratum E-5).
- ``make rule-view-check`` sources the hand-off rule script on a small floorplan in the router and in OpenROAD, and
  ``make rule-view-check-bad`` must fail on ``flow/rules.tcl`` (erratum E-6).

Releases 1.0.1 to 2.2.1: the mends in every release
---------------------------------------------------

Every release that is handed off takes the mends of its faults, so that a chip on any of them sees the function
of the interface notes. Each level builds its sources as a copy of ``rtl/``, ``tb/``, ``deep/rtl/`` and
``deep/tb/`` with its patches applied in turn:

=========== ================================ ======================================================================
Release     Level                            Patches, in order
=========== ================================ ======================================================================
1.0.1       ``fault_injector``               ``lp/span_lengths.patch``, ``mend/span_lengths_1.patch``,
                                             ``mend/flush_1.patch``, ``mend/pad_wrap_1.patch``
1.1.1       ``fault_injector_eco1``          ``eco/suspend.patch``, then those of release 1.0.1
2.0.1       ``fault_injector_deep``          ``lp/span_lengths.patch``, ``mend/pad_wrap_2_0.patch``
2.1.1       ``fault_injector_deep_eco1``     ``eco/reset_overlap.patch``, ``lp/span_lengths.patch``,
                                             ``lp/link_gate.patch``, ``mend/pad_wrap.patch``
2.2.1       ``fault_injector_low_power``     those of release 2.1.1, then ``lp/clock_gating.patch``
=========== ================================ ======================================================================

Releases 1.0 and 1.1 have their own header parser, egress reader and descriptor FIFO. ``mend/span_lengths_1.patch``
makes release 2.0's parser change in theirs, in the same stages. ``mend/flush_1.patch`` gives them release 2.1's
flush: while the egress reader is in ``DISCARD`` it loads the buffer read pointer from its read position, which
holds the committed pointer, the descriptor FIFO loads its read pointer and Gray copy from the synchronized write
pointer, and ``flush_control`` answers only a request that it has seen low since its last reset indication
(``request_armed``). Their FIFO reads entries from registers, so there is no prefetch to clear. ``mend/pad_wrap_1.patch``
and ``mend/pad_wrap_2_0.patch`` carry ``mend/pad_wrap.patch`` into the egress readers and entry stores of releases
1.0 and 2.0.

Each release is laid out from synthesis with its release's outline, macro placement and grid, and its pins from a
list written from its release's first final DEF (``mend/pins_release_1_0.txt``, ``mend/pins_release_2_0.txt``).
Releases 1.1.1 and 2.1.1 are no longer ECOs: their cones would now hold the mends too, so they take the same flow
as the other levels, and their frozen tables hold ports, pins, pin order, outline and the M8, V8 and M9 straps
to releases 1.0.1 and 2.0.1. The ECO flows of releases 1.1 and 2.1 (``eco/eco.mk``, ``eco/deep_eco1.mk``,
``flow/eco1.tcl``, ``flow/eco_repair.tcl``, ``scripts/eco_patch.py``) stay in the tree and run at commit 3a1b3b7.

Releases 1.0.1 and 1.1.1 take release 2.1's flush, which fixed errata E-1 and E-2 there, but their bench has no
overlapping-reset runs, so the rules of E-1 and E-2 still stand for them, as for release 2.0.1.
