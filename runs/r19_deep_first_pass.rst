r19: the derivative's first full pass
=====================================

The derivative ``fault_injector_deep`` (release 2.0) from its first synthesis to a whole sign-off, at commit
f76a0be (the layout's scripts are unchanged since). The RTL is that of commit b93ea95, which release 1.1's bench runs all passed, and the bench and model
those of commit 95a0399.

Synthesis
---------

The flow's synthesis gives 92,018 cells, 29,777 of them registers, in 23,204 um2 (8,668 um2 of the 27 macros).
Release 1.0 gives 97,301 cells and 33,374 registers. The plan expected about 4,800 flip-flops and 2,000 um2 of
standard cells to leave: 3,597 registers and 1,287 um2 left the flat count, because the flat run of release 1.0
had already removed the 496 entry bits that the port side never reads. The specification gives the count by
changed unit.

Outline
-------

``make LEVEL=fault_injector_deep outline`` derives the outline from that netlist with release 1.0's rules:

======================= ====================
Item                    Figure
======================= ====================
Cells as scan flops     16,707 um2
Macros                  8,848 um2 (27)
L-shaped core           53,265 um2
Die (bounding box)      283.77 x 258.39 um
Notch (northeast)       139.752 x 126.9 um
Starting utilization    48.0%
======================= ====================

Placements tried
----------------

Each placement of the eight entry macros was taken through the clock trees and a global route. The congestion
maps show usage over capacity summed over M2 to M7 in each gcell, blue when empty, through green (0.5) and
yellow (0.8) to red at capacity; they are our own reading of the router's gcell grid, in which blockages count
as usage. The crossing is the stretch that the buffer's read data take to the egress reader.

===== ===================================================== ======== =============== ================
Trial Entry macros                                          Overflow Crossing over   Slack gen / port
                                                                     80% of capacity at global route
===== ===================================================== ======== =============== ================
A     2x4 block at the west end of the northwest quadrant   0        0.64%           +22.7 / +97.4 ps
B     the same block 62 um further east                     0        0.70%           +20.8 / +54.5 ps
C     one row across the quadrant's south side              0        2.88%           +22.6 / +105.3 ps
===== ===================================================== ======== =============== ================

.. image:: r19_congestion_a.png
   :width: 300

.. image:: r19_congestion_b.png
   :width: 300

.. image:: r19_congestion_c.png
   :width: 300

Trial C is the row that review finding D-2 warns against. It routed globally without overflow, but it quadrupled
the crowded gcells on the read crossing. Trial B cost 43 ps of port-side slack. We kept A.

Routing
-------

The first detailed route of A left 2,518 violations, 2,400 of them on M4 along the frame buffer's columns (metal
spacing, end of line, shorts, "an obstruction takes the tracks"). The derivative's larger die had moved the
buffer block east by 5.832 um, which put an M5 track over each macro's 24 nm pins. The router then dropped vias
onto the pins at the macros' edges instead of reaching them along M4 from the channel. Release 1.0's macros
stand with their pins between two M5 tracks. ``flow/macros.tcl`` now steps a block west by 0.216 um until its
pins fall between two tracks (commit 2f5ca86), which moved the buffer block by one step and left release 1.0's
macros where they were.

The second route left nine violations (M5 rect-only, M7 end of line) at the top edge of the entry block, and the
grid a failed via there: the block's top edge stood 0.05 um from the centre of an M8 strap, whose via stack met
the ends of the macros' own M5 straps. The block is now stepped up in rows of 2.16 um until both of its edges
stand at least 0.5 um from every M8 strap centre (commit f76a0be). It stands at y 181.44 to 249.6 um, and the
third route closed with no violation.

============================ ============ ============ ============
Stage (SS setup, FF hold)    Setup        Hold         Notes
============================ ============ ============ ============
Placed                       +32.9 ps     +1.7 ps      scan flip-flops, clock gates, OCV, uncertainty
Global route                 +37.5 ps     +4.3 ps      overflow 0
Final, own extraction        +52.2 ps     +11.4 ps     no slew, capacitance or fanout violation
============================ ============ ============ ============

Sign-off
--------

``make signoff SIGNOFF_LEVELS=fault_injector_deep`` built the GDS and the views, ran our own checks on the final
layout and then the whole sign-off on ``signoff/fault_injector_deep.toml``, in both modes at every corner
(about 62 minutes at four cores):

::

    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS fault_injector_deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================= ============================== ===============================
Figure                                    Derivative (r19)               Releases 1.0, 1.1 (r17)
========================================= ============================== ===============================
Setup, SS                                 +61.5 ps                       +32.7 ps
Hold, FF                                  +2.3 ps                        +4.8 ps
Static IR drop, VDD / VSS                 1.88% / 2.10%                  1.88% / 1.25%
Power on the workload                     281.0 mW (macros 223.2 mW)     210.8 mW
Register skew (sign-off)                  53.7 ps                        not recorded
Cells placed                              109,504                        not recorded
Line rate behind a jumbo, jumbo mix       1000 permille, 1000            713 permille, not run
First-beat latency                        12 port cycles                 11 port cycles
Lines, branches                           99.57%, 98.74%                 99.55%, 98.70%
========================================= ============================== ===============================

The worst IR nodes are at the frame buffer, as in release 1.0, but the VSS drop grew from 1.25% to 2.10%: the
eight entry macros, at 8.7 mW each on sign-off's count, add about 70 mW to the block's current. Hold at FF is
2.3 ps, against 4.8 ps in release 1.0, and the margin that the flow keeps is only 4 ps above the uncertainty.

Our own checks
--------------

============================ ====== ===============================================================================
Check                        Result Figure
============================ ====== ===============================================================================
Rule report: reserved tracks pass   194,004 shapes on M6 and M7 clear of the reserved tracks
Rule report: clock layers    fail   9 of 460 clock nets above the leaves have wires below M6
Rule report: padding, SLVT   pass   15,348 pin-dense cells padded; SLVT 5.6% of 109,504 cells
Skew with macro clock pins   fail   gen_clk 54.5 ps; port_clk 84.8 ps against 80 ps
Floorplan                    pass   10 of 10, with the entry macros' place, orientation and channels
Scan shift, placed and final pass   16 chains, 3,882 shifts each, 79 clock gates
Reset run                    pass   no control output unknown after reset
Equivalence, final netlist   pass   against the derivative's RTL
Final timing (flat)          pass   +52.2 ps setup, +11.4 ps hold on our extraction, no electrical violation
Bad cases                    pass   every check refused its bad input
============================ ====== ===============================================================================

The nine clock nets: the ``gen_clk`` pin feeds the root buffer of its tree, which the tree stage put 1.8 um from
the pin, over M2; four clock-gate buffer nets run on M2 and M3 where the buffer could not stand against its gate
(at x 11 to 12 um, y 85 to 88 um, and at x 140 um, y 167 um); and four trunk runs drop to M5. In release 1.0 the
root buffer stands 75 um inside the die and none of these occurs.

The port_clk skew comes from the entry macros' own clock group. The nearest branch of the register tree brings
their ``rclk`` pins in at 268 to 290 ps with no chain buffer, 24 ps before the target of 25 ps ahead of the
registers' mean, and one chain buffer overshoots the other way, so the stage left the short chain. The
earliest sink is then an entry macro at 275.1 ps and the latest a register at 359.8 ps. A change that built the
closer of the two chains was tried and built the same one (commit e604a0f reverts it). Sign-off's clock check
measures registers only (53.7 ps) and passes. Both misses are in ``signoff/pending`` and are left to the
derivative's closure.

Releases 1.0 and 1.1
--------------------

A clean clone of commit f76a0be, which holds every change to the shared flow scripts, rebuilt release 1.0's
final DEF with sha256 ``5e5bd7ff8b1b8e92...`` and the ECO's with ``41378b4aa8d10373...``, the hashes of run r17.
Later commits change no script that either level reads.
