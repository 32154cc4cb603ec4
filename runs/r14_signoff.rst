r14: whole sign-off from a clean checkout
=========================================

Run r14 is ``make signoff`` on a fresh clone of commit 126111a, with an empty build folder. It built the
layout from synthesis (thread count as pinned), the GDS and the hand-off views with their checks, ran our own
checks and their bad cases, and then the whole sign-off command with ``-j 4 --record``. The final timing stage
of the build passed on the layout's own extraction (setup +24.67 ps, hold +12.10 ps, no electrical
violation), with the same figures as the working build, so the layout is the one that r13 timed.

Sign-off passed every check::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 146 of the die's 728 windows; --seed draws others
            note: 74541 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    SIGNOFF PASS fault_injector: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its 17 figures to ``runs/signoff.csv``. The lock, design, bench, size, structure, equivalence, RTL,
crossings, grid, placement, macros, parasitics, corners, power, exceptions, constrained and SDC checks passed
as well. Not applicable: no view is rebuilt, nothing is frozen, the kit has no antenna rules, no macro is a
hardened block, no fault is listed, and the record is written, not compared, in a recording run.

Our own checks ran before it, each with its bad case, and all passed::

    PASS  reserved: 180386 wire and via shapes on M6 and M7 clear of the reserved tracks (495 on M6, 1086 on M7)
    PASS  clock_layers: 655 clock nets above the leaves (1305 leaf nets) route on M6 and M7, dropping below only within 1.0 um of their pins
    PASS  padding: 16150 cells with 6 or more signal pins keep a free site on each side (fill and taps do not count)
    PASS  slvt: 114016 cells: L 11132 (9.8%), R 98558 (86.4%), SL 4326 (3.8%); at most 35% SLVT
    PASS  skew gen_clk: 45.9 ps over 25044 sinks (19 macro clock pins), at most 80 ps
    PASS  skew port_clk: 56.0 ps over 8365 sinks (16 macro clock pins), at most 80 ps
    SCAN-SIM PASS: 16 chains, 4304 shifts each, 92 clock gates   (placed and final netlists)
    RESET-SIM PASS; the final netlist proved equal to the RTL; the floorplan check's nine items pass

The hand-off views' checks passed: the model arcs lie within 0.52 ps of the block's own timing at the 18
compared ports, and the netlist view is proved equal to the final netlist.

===================================== ===================== =====================
Figure                                r12 (d7c7033)         r14 (126111a)
===================================== ===================== =====================
Verdict                               partial run           SIGNOFF PASS
Setup at SS (func)                    +32.7 ps              +32.7 ps
Hold at FF                            +4.8 ps               +4.8 ps
Worst slew at SS                      0.359 ns (1 over)     0.297 ns
Clock slew at TT                      not finished          33.5 ps (limit 60)
Port skew, func SS (gen / port)       not finished          8.9 / 11.8 ps
IR drop VDD / VSS                     1.88% / 1.25%         1.88% / 1.25%
Power at TT                           (r11: 210.8 mW)       210.8 mW
Mutants (all / control)               (r11: 29/30, 18/20)   29 of 30, 18 of 20
Coverage lines / branches             (r11)                 99.5% / 98.7%
===================================== ===================== =====================

What this run did not cover: DRC judges the deck's sample of 146 of the 728 windows, and the macros have no
layout, so DRC and LVS take them as their LEF pins. The power and IR drop of the macros, and every path
through them, are estimates.

CI (``.ci/run`` on a clean clone of commit 126111a, empty HOME) passed its 17 steps in about 22 minutes.
