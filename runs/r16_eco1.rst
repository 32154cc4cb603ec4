r16: functional ECO 1 (suspend and resume) on the release 1.0 database
=======================================================================

Release 1.1 adds configuration opcode 0x03, which suspends and resumes every rule at once (interface notes,
Configuration packets). The change went in as a functional ECO on the routed database of release 1.0
(commit 126111a, run r14), built by ``make eco1-final`` at commit e188047 and judged by a whole sign-off run
in the working build. The RTL, constraints and flow scripts of release 1.0 are unchanged, and ``make final``
still gives its final DEF byte for byte (sha256 5e5bd7ff...).

Cone
----

Synthesis of the patched RTL gives one new register, ``u_rule_table.rules_suspended``, and changes the next
state of two: ``u_header_parser.held_rule[84]`` and ``u_header_parser.u_stage1.data_out[963]``, the rule's
apply bit at the parser's first-beat hold and at its stage 1. ``scripts/eco_patch.py`` copies their fan-in
cones into the database and uses a net of the released layout in place of a cone net wherever the two are
equal. Its first version took any match that 4,096 random words could not tell apart, and the equivalence
proof of that ECO refused it::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: points that differ, with registers paired by name or behaviour (593): rx_ready, tx_valid, ...

Two cone nets had been matched to the same reset net: the reset itself, and the reset ANDed with the decode of
opcode 0x03, a function of 33 inputs that is almost never 1 under random words. The script now takes a match
only where the two nets agree on every combination of the leaves that they read, simulated whole for up to 18
leaves, and copies a wider net. The cone then grew from 8 to 22 gates, and the ECO's final netlist is proved
equal to the patched RTL (``Verdict: EQUIVALENT (exit 0)``).

====================================== ==========================================================
Patch                                  Figure
====================================== ==========================================================
New register                           1 scan flip-flop (SDFHx1), on ``clknet_leaf_69_gen_clk``
Cone gates copied                      22: 4 OR5, 2 AND5, 2 AND4, 2 AO32, 2 OR4, 2 OR3, AND3,
                                       AO21, OR2, NOR2 and 4 inverters
Layout nets reused by proved match     15 inside the cone, plus the leaves
Gates of the old cone swept            8: 3 OR5, OR4, AO32, NOR2 and 2 inverters
Cells of the release moved             0 (every unchanged cell locked during placement)
Nets taken up and routed again         56 by the ECO stage; 89 changed in the DEF, since the
                                       router also moves neighbouring wires
Router markers after the route         0, in one call; no antenna violation
====================================== ==========================================================

The detailed placer moved three cone cells up to 36.4 um from their first place (``eco1_4`` by 36.4 um),
because the rows beside the rule table's west end are full. The paths through them keep over 160 ps of setup
slack. The new register is stitched into chain 0 just before ``u_rx_port.out_bytes[1]``, 1.6 um from it, on
the same clock leaf and scan enable net, so chain 0 has 2,086 registers.

Results
-------

======================================== ===================== =====================
Figure                                   r14 (1.0, 126111a)    r16 (ECO, e188047)
======================================== ===================== =====================
Cells in the layout                      114,016               114,031 (+23, -8)
Final timing, own extraction (setup)     +24.67 ps             +24.67 ps
Final timing, own extraction (hold)      +12.10 ps             +11.77 ps
Sign-off setup at SS (func)              +32.7 ps              +32.7 ps
Sign-off hold at FF                      +4.8 ps               +4.8 ps
Worst slew at SS                         0.297 ns              0.297 ns
Clock slew at TT, port skew gen / port   33.5 ps, 8.9 / 11.8   33.5 ps, 8.8 / 11.8
Skew gen / port (own check)              45.9 / 56.0 ps        45.9 / 56.0 ps
IR drop VDD / VSS                        1.88% / 1.25%         1.88% / 1.25%
Power at TT                              210.8 mW              210.8 mW
Mutants (all / control)                  29/30, 18/20          29/30, 18/20
Coverage lines / branches                99.5% / 98.7%         99.55% / 98.70%
======================================== ===================== =====================

The new endpoints keep wide margins on the ECO's extraction: ``held_rule[84]`` +205.6 ps setup and +108.8 ps
hold at FF, ``u_stage1.data_out[963]`` +161.5 ps and +35.1 ps, and the scan path into the register after the
new one +24.1 ps hold at FF. The worst hold of our own timing moved by 0.33 ps on a rule macro's write data pin,
whose net was routed again. The mutant draw on the patched RTL took one mutant in the new flag's reset, which the
1.1 config run catches; the three survivors are those of release 1.0 (``tb/mutants.rst``).

The sign-off run (``signoff run signoff/fault_injector_eco1.toml -j 4``) passed 27 checks, frozen and goals
among them::

    PASS  frozen       10 of 10 items passed
            note: placement: frozen.except allows 8 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        7 of 7 items passed
    figures: cells_added=23 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=89
    FAIL  lvs          0 of 3 items passed
            fail gds/cells: 307 cells differ between the GDS and the database
    FAIL  drc          1 of 3 items passed
    ERROR record       runs/signoff.csv has no row for fault_injector_eco1

The frozen table kept ports, pins, pin order, outline, placement, the clock tree and the M8, V8 and M9 layers
with no change beyond the eight swept gates and the new register. DRC and LVS failed because the GDS under
judgement was older than the database: it had been streamed from the ECO's first build, before the cone was
rebuilt, and ``make eco1-gds`` was not run again. They are judged again in the clean run r17. The record check
needs a recording run, which r17 is.

Our own checks on the ECO's database all passed: the rule report (reserved tracks, clock layers, padding,
SLVT 3.8%, utilization 51.9%), skew, the scan shift through all 16 chains of the ECO netlist, the reset run on
the patched RTL, the ECO netlist's equivalence with the patched RTL, the final timing stage and the view
checks. The 1.1 bench passes 12 of 12 runs in both simulators, and its config run fails on the 1.0 RTL at item
768, the first frame after a suspend (``make eco-sim-bad``).

DRC windows
-----------

``make eco1-windows`` lists the DRC windows (28 by 26 over the die, 9.92 x 9.73 um) that hold a cell that the
ECO added or removed, or a wire of a net whose routing changed: 49 windows, all in the west strip of the die
(columns 0 to 6), because the cone reads the rule macros at the south-west corner, the configuration stage
and the parser, and several of its nets (a reset branch, a rule-valid output) run far. Sign-off's DRC draws
146 of the 728 windows, so a draw holds about a fifth of them, and covering all 49 takes about twenty draws.
The draws made so far are listed in run r17.

Our own DRC of the ECO (``make eco1-drc``) cuts each of the 49 windows, with 1 um around it, out of the GDS
before and after the ECO and runs the flow's KLayout deck on both. No window breaks a rule that the released
layout keeps. Four rules that already mark the released cuts, as the kit's own cells and vias do, rise by a
few markers where the rerouted nets add vias (V5.M6.AUX.2 by up to 7 in a window, M4.S.5 and M5.S.5 by up to
4). The check refuses a planted 10 nm wide M4 wire (``make eco1-drc-bad``). It is no substitute for
sign-off's DRC on those windows: it judges the ECO by the difference it makes, and trusts that the released
layout, which passed sign-off, is clean where the rule is one that sign-off judges.
