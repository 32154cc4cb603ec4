Integration notes
=================

The fault injector is hardened flat, in an L-shaped outline of 277.83 x 252.99 um less a northeast notch of 136.728 x 124.2 um, into which the MAC and PCS hard block fits. The generator link enters on the west edge, the MAC link leaves on the notch's inner vertical edge, and the scan ports are on the south edge. These notes give what the chip around the block must provide and what it may rely on. The behaviour at the ports is specified in the interface notes, and the hand-off views are listed at the end.

Releases
--------

Releases 1.0.1 to 2.2.1 are handed off. Each replaces the release of the same number on the chip: its ports, pin shapes and pin order, outline and M8, V8 and M9 supply straps are that release's, which sign-off's frozen tables compare, and its function at the ports is that release's with the mends of the release history's errata. Inside, each is laid out anew from synthesis, so its clock tree, scan chains and port timing are its own.

========= ============================================================ =====================================================
Release   Change                                                       Views
========= ============================================================ =====================================================
1.0.1     release 1.0 with errata E-3, E-5 and E-7 fixed               ``build/fault_injector/final/``
1.1.1     release 1.0.1 with configuration opcode 0x03, which suspends ``build/fault_injector_eco1/final/``
          and resumes every rule at once (interface notes,
          Configuration packets)
2.0.1     the derivative ``fault_injector_deep``: release 1.1's        ``build/fault_injector_deep/final/``
          function with 256 frame entries in macros and a larger
          outline, with errata E-3 and E-7 fixed
2.1.1     release 2.0.1 with overlapping resets of any order and       ``build/fault_injector_deep_eco1/final/``
          length, with the outcome that the interface notes give
          (errata E-1, E-2 and E-4 fixed)
2.2.1     release 2.1.1 with every macro clock stopped while its       ``build/fault_injector_low_power/final/``
          macros are not accessed (``fault_injector_low_power``)
========= ============================================================ =====================================================

Releases 1.0 to 2.2 are built at commit 3a1b3b7, with their errata. A chip built for one of them takes the matching release of the new line unchanged: the pins come from lists written from releases 1.0's and 2.0's first final DEFs (``mend/pins_release_1_0.txt``, ``mend/pins_release_2_0.txt``), which releases 1.1, 2.1 and 2.2 kept. A frame generator that never sends opcode 0x03 sees the same behaviour from releases 1.0.1 and 1.1.1. The suspend flag is reset by ``gen_rst_n`` and kept through ``port_rst_n``.

The rules that the errata gave for the earlier releases fall away with the mends: resets of three cycles (E-4), and ``gen_rst_n`` held high after a port reset until ``rx_ready`` has risen (E-5). Releases 1.0.1, 1.1.1 and 2.0.1 keep the rules of errata E-1 and E-2 (both resets together for 8 cycles of the slower clock or apart by one, and every reset held for 8), as the interface notes give them.

On sign-off's workload release 2.2.1 draws 195.4 mW, 136.5 mW of it in the macros, with a static IR drop of 1.42% on the worse rail (run r39), and release 1.1.1 draws 211.2 mW with 1.88% (run r41). The other releases' power was not measured on their new layouts.

Release 2.0 is a level of its own, built from the same checkout with ``LEVEL=fault_injector_deep``. Its ports, pin edges, clocks, modes and port budgets are those of release 1.1, but its outline, pin positions, supply straps and scan chains are its own. They are given in section Release 2.0 below, and the rest of these notes holds for it unless that section says otherwise.

Clocks
------

=============== ========= ========================================= ====================================
Clock           Period    Source                                    Registers
=============== ========= ========================================= ====================================
``gen_clk``     1.000 ns  the core, as for the frame generator      generator side, up to the buffer write
``port_clk``    0.941 ns  the port's 400GbE line rate (1.0625 GHz)  buffer read side, to the MAC link
=============== ========= ========================================= ====================================

- The two clocks are asynchronous, and no phase relation between them is assumed. Every path between them ends in a two-flop synchronizer or carries data that a synchronized signal qualifies, and each is bounded to 900 ps inside the block.
- Each clock has its own tree inside the block, so the chip delivers each one to a single pin and balances nothing inside. The tree's insertion delay is part of every arc of the timing models.
- From the assertion of either reset until ``rx_ready`` has risen after it, both clocks must run, and ``port_clk``'s period must be at most 1.5 times ``gen_clk``'s.
- In scan shift both clocks run at 200 MHz (5.0 ns).

Resets
------

Both resets are active low, and may be asserted and released at any time without regard to their clocks. The block synchronizes both edges, and a reset must stay asserted for at least 2 cycles of its own clock. The details are in the interface notes, section Resets.

- Power-up. Both resets must be asserted together for at least 8 cycles of the slower clock (8 ns of ``gen_clk``), with both clocks running. The pointers that cross between the clocks are zeroed only while both resets are asserted, and each side sees the other's reset through a synchronizer. We recommend the same overlap whenever the chip resets both domains to clear all state.
- Generator reset alone. ``rx_ready`` falls before the next edge and all 256 rules become invalid. The frame being sent and the oldest waiting frames, at most 12 of them, leave whole and in order, and every later accepted frame is dropped (interface notes, Resets, which give the rule). After ``gen_rst_n`` rises, ``rx_ready`` stays low for at most 300 ``port_clk`` cycles plus the time the MAC takes to accept the frame in progress and the kept frames. The generator must then restart with the first beat of a new frame, because the block has cleared its frame-in-progress state.
- Port reset alone. ``tx_valid`` falls before the next edge and the frame being sent is cut, so the MAC must drop an open frame when ``port_rst_n`` is asserted. ``rx_ready`` falls within 4 ``gen_clk`` cycles and every frame not yet sent is dropped, the rest of an open ``rx`` frame included. The rules are kept. ``rx_ready`` rises again within 300 ``port_clk`` cycles of ``port_rst_n`` rising.
- Overlapping resets. From release 2.1 the two resets may overlap in any order and for any time, and the interface notes give the outcome: the rules are cleared, every stored frame is dropped, and ``rx_ready`` rises within 300 ``port_clk`` cycles of the later release. Releases 1.0, 1.1 and 2.0 need both resets asserted together for at least 8 cycles of the slower clock, or kept apart by at least one cycle of the slower clock (1.0 ns) from the release of one to the assertion of the other (release history, erratum E-1), and every reset held for at least 8 cycles of the slower clock (erratum E-2). Outside those rules they can hold ``rx_ready`` low for up to 530 ``port_clk`` cycles, or until the next reset, and release 2.0 can send frames that were never offered.
- In scan mode the reset synchronizers pass the pins straight through.

Pins
----

Every signal pin is a 0.5 um long stub on M4 (west and notch edges) or M5 (south edge), and touches the die edge. The MAC abuts the notch's inner vertical edge at x = 141.102 um, where the ``tx_`` pins, ``port_clk`` and ``port_rst_n`` are. Positions run along the edge from the die origin, y on the vertical edges and x on the south edge.

The table below is written by ``flow/pin_table.py`` (``make pin-table``) from the final DEF.

============== ================== ===== ===== ========= =======
Edge           Pins               Count Layer From (um) To (um)
============== ================== ===== ===== ========= =======
west           ``rx_data[511:0]`` 512   M4    22.332    144.732
west           ``rx_keep[63:0]``  64    M4    122.460   140.124
west           ``gen_clk``        1     M4    126.492   126.492
west           ``rx_last``        1     M4    130.236   130.236
west           ``rx_valid``       1     M4    138.204   138.204
west           ``rx_stream[7:0]`` 8     M4    140.988   145.116
west           ``rx_ready``       1     M4    166.140   166.140
west           ``gen_rst_n``      1     M4    166.716   166.716
south          ``scan_in[15:0]``  16    M5    65.532    174.300
south          ``scan_enable``    1     M5    68.988    68.988
south          ``scan_mode``      1     M5    84.636    84.636
south          ``scan_out[15:0]`` 16    M5    92.796    94.236
notch vertical ``tx_data[511:0]`` 512   M4    135.228   246.396
notch vertical ``tx_keep[63:0]``  64    M4    136.764   246.588
notch vertical ``port_rst_n``     1     M4    190.524   190.524
notch vertical ``tx_valid``       1     M4    190.716   190.716
notch vertical ``port_clk``       1     M4    190.908   190.908
notch vertical ``tx_ready``       1     M4    191.100   191.100
notch vertical ``tx_last``        1     M4    191.292   191.292
============== ================== ===== ===== ========= =======

The buses are interleaved along their edges, so a range gives the extent of a bus and not its order.

Routing over the block
----------------------

The block routes signals on M1 to M7 and leaves two sets of tracks free for the chip's SerDes control and telemetry routes over the port:

- every fourth M7 track (vertical, x = 0.016 + 0.256 k um, 1,086 tracks over the die),
- every eighth M6 track (horizontal, y = 0.016 + 0.512 k um, 495 tracks).

The tracks are counted from the first track of the block's grid, at 0.016 um from the die origin. Each reserved track is open over the width of a minimum wire plus the minimum spacing on each side (0.048 um each way from its centre), and the block's own metal keeps that distance. The chip may route on these tracks at minimum width and nowhere else over the block below M8. Clock trunks of the block also run on M6 and M7, so the chip's routes pass beside them.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide and vertical, 27 for each rail at a pitch of 10.24 um:

====== ======================= ============================================================
Rail   Left edges (um)         Extent
====== ======================= ============================================================
VDD    8.432 + 10.24 k         k = 0 to 12 from y = 2.151 to 250.839 um, k = 13 to 26 to 127.79 um
VSS    5.36 + 10.24 k          k = 0 to 13 from y = 2.151 to 250.839 um, k = 14 to 26 to 127.79 um
====== ======================= ============================================================

Each strap is 1.6 um wide. Inside the block the straps sit on an M8 mesh of 0.288 um straps every 5.12 um for each net, which reaches the M5 straps and the M1 and M2 rails through stacks of three and four cuts between the reserved tracks; each macro has M5 straps of its own over it. The abstract blocks M8 and M9 over the whole outline apart from the pins, so the chip's grid, on M8 and M9 like the block's, joins the block at the M9 straps alone:

- the chip's M8 stops at the outline and reaches the block through the chip's own M9 outside it,
- the chip's M9 straps run on the block's strap positions (a chip grid of 10.24 um pitch at the same offset continues straight across) and join the block's straps at their ends, at the south edge and at the north ends of the west part and of the part under the notch,
- a connection from above lands through V9 on the straps themselves.

Note that the straps stop 2.03 to 2.15 um inside the die edge, in the core margin, and the abstract blocks that margin. A chip M9 strap can't reach them from the edge without crossing the blockage, so either the abstract must open the strap ends to the edge or the chip must join through V9. Neither has been tried in a chip layout. One VDD M8 strap of the part under the notch runs 0.1 um below the notch's bottom edge (y = 128.4 to 128.69 um), so the MAC's own M8 must keep its spacing from that edge.

The static IR-drop limit is 2.5% of the supply on each rail, from the chip's bumps to every cell. The block's drop below its M9 pins and the chip's drop above them add, so the chip may take at most 2.5% less the block's share. The block takes 1.88% on VDD and 1.25% on VSS (run r14 for release 1.0, and the same in run r17 for release 1.1), which leaves the chip 0.62% and 1.25%. The figures are estimates, because the macros have no characterized power: sign-off counts each buffer macro at 8.7 mW and each rule macro at 4.8 mW, their Liberty power with 3 mW and 2 mW added as the requirements set.

Port timing
-----------

The budgets below are the time outside the block, measured from the clock's mean arrival at the block's registers. The hand-off SDC writes them against a register whose clock arrival is nearest that mean (``-reference_pin``). The drivers and loads are those the block was closed with, and the chip must not exceed them.

=================== ================ ============ ===================== ===========
Port                Clock            Budget       Driver outside        Load (fF)
=================== ================ ============ ===================== ===========
``rx_`` inputs      ``gen_clk``      450 ps       ``BUFx2_ASAP7_75t_L`` 10
``rx_ready``        ``gen_clk``      500 ps                             10
``tx_`` outputs     ``port_clk``     330 ps                             5
``tx_ready``        ``port_clk``     330 ps       ``BUFx2_ASAP7_75t_L`` 5
clocks                                            ``BUFx4_ASAP7_75t_L`` 2
resets                               (see below)  ``BUFx2_ASAP7_75t_L`` 2
``scan_`` ports     both, in shift   2.0 ns       ``BUFx2_ASAP7_75t_L`` 10
=================== ================ ============ ===================== ===========

The minimum delays are zero, so an input may change, and an output be taken, no earlier than the clock's mean arrival. The reset pins are bounded to 900 ps like the crossings, because they are asserted asynchronously and released through synchronizers. The clocks are uncertain by 30 ps for setup and 8 ps for hold, and every path is derated by 5% (10% on the macros).

The Liberty models give the same boundary from the clock edge at the block's pin, with the insertion delay included. The view check reads these arcs at zero slew and at the loads above, and compares them with the block's own timing at 18 ports. The figures (ps) are:

====== ================== ================== ================ ================ ======================== =========================
Corner ``rx_`` setup, max ``rx_`` hold, max  ``tx_ready``     ``rx_ready``     ``tx_`` clock to output, ``tx_`` clock to output,
                                             setup, hold      clock to output  late, max                early, min
====== ================== ================== ================ ================ ======================== =========================
SS     4.8                301.3              194.8, 176.4     498.1 to 566.2   576.2                    407.5
TT     3.5                215.7              135.3, 130.0     351.8 to 401.9   391.6                    288.2
FF     3.3                170.3              103.8, 104.2     269.3 to 307.6   287.7                    219.5
====== ================== ================== ================ ================ ======================== =========================

These figures were read on the views of releases 1.0 and 1.1, which agreed to the timing report's last digit. Releases 1.0.1 and 1.1.1 are laid out anew, so their paths to the ports are their own: each release's views carry its own figures, and the view check compares them with the block's own timing at the same ports when ``make gds views`` builds them. They were not read into this table.

The table is taken over the 18 ports that the check compares. Over every port of the links the models reach further:

====== ================================= ======================== =========================
Corner ``rx_`` hold, max                 ``tx_`` clock to output, ``tx_`` clock to output,
                                         late, max                early, min
====== ================================= ======================== =========================
SS     328.9 (``rx_data[24]``)           576.2                    392.1 (``tx_data[396]``)
TT     232.5                             394.4                    277.2
FF     180.2                             293.7                    211.5
====== ================================= ======================== =========================

Note that the setup and hold arcs carry the block's derates and no uncertainty, and the clock-to-output arcs carry neither. The chip must apply its own uncertainty and its own 5% derate to the model's delays, as it does to any cell. None of these paths passes through a macro.

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each on one clock. A chain may invert the data it shifts, because the scan flip-flops have only an inverted output.

================ ================================================ ============ ================= ==========
Release          Chains                                           Clock        Registers a chain Registers
================ ================================================ ============ ================= ==========
1.0.1            0, 1, 2, 3, 4, 5, 7, 10, 12, 13, 14, 15          ``gen_clk``  2,114 to 2,115    25,375
1.0.1            6, 8, 9, 11                                      ``port_clk`` 2,154 to 2,155    8,617
1.1.1            0, 1, 2, 4, 5, 7, 10, 11, 12, 13, 14, 15         ``gen_clk``  2,114 to 2,115    25,376
1.1.1            3, 6, 8, 9                                       ``port_clk`` 2,154 to 2,155    8,617
================ ================================================ ============ ================= ==========

Each release of the new line stitches its own chains by location, so a chain's clock and its registers differ from release to release, and from the chains of releases 1.0 and 1.1. Release 1.1.1 has the suspend flag as one more ``gen_clk`` register. The chains of releases 2.0.1 to 2.2.1 are in section Release 2.0.

- In functional use ``scan_enable`` and ``scan_mode`` must be tied low.
- In shift both are high and both clocks run at 5.0 ns. The link inputs are held during shift (``rx_valid`` and ``tx_ready`` high, the others low), and the link outputs are not timed.
- ``scan_enable`` and ``scan_mode`` have 2.0 ns outside the block on both clocks, and each ``scan_in[i]`` and ``scan_out[i]`` has 2.0 ns on its chain's clock.
- The chain order, register by register, is written by the layout flow after the clock tree (``scan_chains_cts.txt`` in the build folder).

Release 2.0
-----------

Release 2.0 stores up to 256 frames, one entry for every buffer beat, in eight more two-clock macros, so the block has 27. A frame's first beat leaves at most 12 ``port_clk`` cycles after the ``gen_clk`` edge that writes its last beat into the buffer, and 13 when a delete acts on the frame, one cycle more than in release 1.1 because the frame's entry is read from a macro first. A generator reset alone keeps at most 12 waiting frames (interface notes, Resets). Everything else at the ports is as in release 1.1.

Outline. The die is 283.77 x 258.39 um less a northeast notch of 139.752 x 126.9 um, against 277.83 x 252.99 um less 136.728 x 124.2 um in release 1.0: the notch is 3.024 um wider and 2.7 um taller. The MAC abuts the notch's inner vertical edge at x = 144.018 um (141.102 um in release 1.0), and the notch's bottom edge is at y = 131.49 um (128.79 um). The core margin is 2.16 um, as before.

Pins. The pins of release 2.0 stand at the places below, from its final DEF (``make pin-table LEVEL=fault_injector_deep``):

============== ================== ===== ===== ========= =======
Edge           Pins               Count Layer From (um) To (um)
============== ================== ===== ===== ========= =======
west           ``rx_data[511:0]`` 512   M4    18.780    92.988
west           ``rx_stream[7:0]`` 8     M4    59.100    65.052
west           ``rx_keep[63:0]``  64    M4    85.500    101.244
west           ``rx_last``        1     M4    96.828    96.828
west           ``rx_valid``       1     M4    101.340   101.340
west           ``gen_clk``        1     M4    129.180   129.180
west           ``rx_ready``       1     M4    152.796   152.796
west           ``gen_rst_n``      1     M4    153.180   153.180
south          ``scan_enable``    1     M5    65.532    65.532
south          ``scan_in[15:0]``  16    M5    65.628    179.964
south          ``scan_out[15:0]`` 16    M5    69.084    70.812
south          ``scan_mode``      1     M5    75.516    75.516
notch vertical ``tx_data[511:0]`` 512   M4    139.260   250.428
notch vertical ``tx_keep[63:0]``  64    M4    140.796   250.620
notch vertical ``port_rst_n``     1     M4    194.556   194.556
notch vertical ``tx_valid``       1     M4    194.748   194.748
notch vertical ``port_clk``       1     M4    194.940   194.940
notch vertical ``tx_ready``       1     M4    195.132   195.132
notch vertical ``tx_last``        1     M4    195.324   195.324
============== ================== ===== ===== ========= =======

The pins keep their edges and layers but not their places. On the west edge ``rx_data`` spans 18.780 to 92.988 um (22.332 to 144.732 um in release 1.0) and ``gen_clk`` stands at 129.180 um (126.492 um). On the notch edge the ``tx_`` pins span 139.260 to 250.620 um (135.228 to 246.588 um) and ``port_clk`` stands at 194.940 um (190.908 um). On the south edge the scan ports span 65.532 to 179.964 um (65.532 to 174.300 um). The chip's wiring to the block must follow the new places.

Power. The M9 supply straps keep release 1.0's width, pitch and offsets, 27 for each rail: VDD at 8.432 + 10.24 k um, k = 0 to 12 from y = 2.151 to 256.239 um and k = 13 to 26 to 130.49 um; VSS at 5.36 + 10.24 k um, k = 0 to 13 to 256.239 um and k = 14 to 26 to 130.49 um. The block takes 1.88% on VDD and 2.10% on VSS of the 2.5% static IR-drop limit (run r23), which leaves the chip 0.62% and 0.40%. Power on the workload is 280.9 mW at TT. Both are estimates, because the macros have no characterized power, and the eight entry macros are counted as the buffer macros are, at 8.7 mW each.

Scan. Release 2.0 has fewer registers, split between the clocks by count as in release 1.0. No chain mixes clocks, and the scan ports are timed as in release 1.0.

================ ================================================ ============ ================= ==========
Release          Chains                                           Clock        Registers a chain Registers
================ ================================================ ============ ================= ==========
2.0.1            0, 1, 2, 4, 5, 7, 10, 12, 13, 14, 15             ``gen_clk``  1,893 to 1,894    20,828
2.0.1            3, 6, 8, 9, 11                                   ``port_clk`` 1,883 to 1,884    9,418
2.1.1            0, 1, 2, 4, 5, 7, 10, 12, 13, 14, 15             ``gen_clk``  1,893 to 1,894    20,829
2.1.1            3, 6, 8, 9, 11                                   ``port_clk`` 1,884            9,420
2.2.1            0, 1, 2, 4, 5, 7, 10, 12, 13, 14, 15             ``gen_clk``  1,893 to 1,894    20,829
2.2.1            3, 6, 8, 9, 11                                   ``port_clk`` 1,884 to 1,885    9,421
================ ================================================ ============ ================= ==========

Views. ``make LEVEL=fault_injector_deep gds views`` writes the release's views into ``build/fault_injector_deep/final/`` and checks them as those of release 1.0 (section Hand-off views). The port timing of release 2.0's views, read as for release 1.0 at the 18 ports that the check compares, was (ps), and releases 2.0.1 to 2.2.1 carry their own in their views:

====== ================== ================== ================ ================ ======================== =========================
Corner ``rx_`` setup, max ``rx_`` hold, max  ``tx_ready``     ``rx_ready``     ``tx_`` clock to output, ``tx_`` clock to output,
                                             setup, hold      clock to output  late, max                early, min
====== ================== ================== ================ ================ ======================== =========================
SS     15.6               293.0              179.3, 168.2     510.6 to 560.8   633.3                    404.9
TT     4.0                213.9              127.8, 120.7     355.1 to 391.9   430.8                    283.3
FF     1.9                171.2              102.3, 93.2      267.9 to 296.3   316.4                    214.3
====== ================== ================== ================ ================ ======================== =========================

The models' minimum periods are 956.7 ps and 848.2 ps for ``gen_clk`` and ``port_clk`` at SS, and 547.7 ps and 496.8 ps at FF (estimates, as for release 1.0). The views are those of run r23, commit 59519dd.

Hand-off views
--------------

``make LEVEL=<level> gds views`` writes a release's views into ``build/<level>/final/`` from the final routed database, and checks each against the DEF that the last repair stage writes beside it. A target fails when a check finds a view missing, short of something or off the layout, and a GDS that fails its check is deleted.

================================================ =============================================== ===================================================================
File                                             Made by                                         Checked against the layout
================================================ =============================================== ===================================================================
``fault_injector.gds``                           the layout tool, streaming the database with    every cell instance, every via cut on V1 to V9 counted by layer, a
                                                 the kit's standard-cell layouts                 label on every pin
``fault_injector.lef``                           the layout tool's abstract, its obstructions    every pin on the DEF's layer and touching its own edge of the die
                                                 redrawn over the L-shaped outline               (the notch edge included); obstructions inside the L-shape and
                                                                                                 over all of it, with every reserved M6 and M7 track open; supply
                                                                                                 pins on M9 alone
``fault_injector_ss.lib``, ``_tt.lib``,          one layout session for each corner, loading     every port and both clock pins; clock to output faster at each
``_ff.lib``                                      that corner's libraries alone                   faster corner; setup, hold and clock to output at 18 ports within
                                                                                                 2 ps of the block's own timing in the same session
``fault_injector_ss.spef``, ``_tt.spef``,        the extraction in each corner's session         every routed net of the DEF
``_ff.spef``
``fault_injector.v``                             the layout tool's netlist, without fill, tap    every logic instance of the DEF, and proved equal to the final
                                                 and decap cells                                 netlist by the equivalence checker, register by register
``fault_injector_func.sdc``, ``_shift.sdc``      one layout session for each mode, from the      the mode's clocks and periods, the ports held by case analysis as
                                                 constraints of that mode                        in the mode's constraints, every other port delayed or bounded
``fault_injector_rules.tcl``                     the manufacturing rule script, written from the sourced on a small floorplan with only the notch's size set, in
                                                 flow's by ``scripts/rules_view.py``             the router and in OpenROAD, with padding, reserved tracks and
                                                                                                 clock layers read back; reserved tracks as the abstract leaves open
================================================ =============================================== ===================================================================

The 2 ps tolerance of the model check covers the model's linear interpolation between its load points and the four significant digits of the timing report, which together came to 0.52 ps at most. The slow model read against the typical corner's port timing is off by up to 184.8 ps. ``make views-bad`` runs each check on a damaged copy and fails if any copy passes:

- a GDS without its V1 vias,
- the layout tool's own abstract, rectangular with every track blocked,
- an abstract with ``port_clk`` moved to the bounding box's east edge, inside the notch,
- the slow and fast models swapped, and the slow model against the typical corner's port timing,
- a SPEF short of one net,
- a netlist short of one instance, and a netlist with one AND gate turned into an OR, which the equivalence checker must report as a difference,
- the functional constraints given as the shift mode's,
- a rule script that reserves every fourth M6 track.

The abstract can't carry the L-shape as an outline, because the kit's technology LEF has no OVERLAP layer. Its ``SIZE`` is the bounding rectangle, and the notch is the part of that rectangle with no obstruction on any layer. The rule script expects the notch's size in ``notch_width`` and ``notch_height``, as the block's outline script sets them, and needs nothing else. It gives the clock nets M6 and M7 by ``set_routing_layers -clock``. The flow also holds each clock trunk net to M6 and M7 through the router's own per-net layers, which OpenROAD has no command for, so the script does not carry that; in OpenROAD's global router a trunk that ends at a clock gate can then drop below M6, and the chip's flow must check its trunk layers itself. Releases 1.0 to 2.1 handed off the flow's own script (erratum E-6).

Limits
------

- The sign-off state and the open items stand in the README's status.
- The macros have typical timing only, and the kit has no layout for them. They are empty cells in the GDS, and their content must come from the memory supplier. Every figure that rests on their timing is an estimate: the models' minimum periods (975.3 ps and 844.8 ps for ``gen_clk`` and ``port_clk`` at SS, 548.6 ps and 492.2 ps at FF) and every internal path through a macro.
- The models are written from the functional constraints without case analysis on the scan ports, so they also contain the shift paths. They leave out path exceptions that use ``-through`` or ``-to``, and can be tighter than the block.
- The kit has one set of extraction rules, so the three SPEF files hold the same wires and the corners differ only in their cells.
- The model check covers 18 ports of the two links (the single-bit ports and the first, middle and last bit of each bus). The scan ports and the resets are not compared with the models.
- The netlist proof pairs registers one to one and checks no clock crossing. The crossings are covered by the sign-off's own check.
